# Hold-repair share of the standard-cell area of one level; fails at or above the limit
# Usage: LEVEL=zfe_slice DB=build/zfe_slice/final.odb [LIMIT=8] openroad -exit -no_init scripts/targets/hold_area.tcl

set level $::env(LEVEL)
set limit 8.0
if {[info exists ::env(LIMIT)]} {
  set limit $::env(LIMIT)
}

proc fail {message} {
  puts "hold area $::level: FAIL ($message)"
  exit 1
}

if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  fail "no database [expr {[info exists ::env(DB)] ? $::env(DB) : {(DB unset)}}]"
}
if {[catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(DB)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# repair_timing -hold names its buffers hold<N>. The platform's delay cells (HB*) only serve hold
# repair as well, so they count wherever they stand and under any name.
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_buffers 0
set delay_cells 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
      || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set delay_cell [regexp {^HB[0-9]} $master_name]
  set hold_buffer [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB|CKBUF)} $master_name]}]
  if {$delay_cell || $hold_buffer} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $master_name
    if {$delay_cell} {
      incr delay_cells
    } else {
      incr hold_buffers
    }
  }
}

if {$cells == 0} {
  fail "no standard cells"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "METRIC hold_buffers %d" $hold_buffers]
puts [format "METRIC delay_cells %d" $delay_cells]
puts [format "METRIC hold_um2 %.1f" $hold_area]
puts [format "METRIC cell_um2 %.1f" $cell_area]
puts [format "METRIC cells %d" $cells]
puts [format "METRIC hold_area_pct %.2f" $share]
dict for {master_name count} $hold_masters {
  puts "hold cells of $master_name: $count"
}
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
puts [format "hold area %s: %s, %d hold buffers and %d delay cells, %.1f of %.1f um2 (%.2f%%, limit under %.1f%%)" \
  $level $verdict $hold_buffers $delay_cells $hold_area $cell_area $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
