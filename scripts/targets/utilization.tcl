# Utilization of a level: standard cells and macros over the core area
# Usage: LEVEL=zfe_slice DB=build/zfe_slice/final.odb [TARGET=54] [TOLERANCE=1] openroad -exit -no_init scripts/targets/utilization.tcl

set level $::env(LEVEL)

proc fail {message} {
  puts "utilization $::level: FAIL ($message)"
  exit 1
}

# The 54% of the slice is a sizing point, so a band around it is accepted rather than a bound
set targets [dict create zfe_slice 54.0]
if {[info exists ::env(TARGET)]} {
  set target $::env(TARGET)
} elseif {[dict exists $targets $level]} {
  set target [dict get $targets $level]
} else {
  fail "no utilization target for $level"
}
set tolerance 1.0
if {[info exists ::env(TOLERANCE)]} {
  set tolerance $::env(TOLERANCE)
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

proc area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}]
}

# Instance groups
# Clock-tree cells are the buffers and inverters that drive a clock net, and the tree's dummy loads.
# Clock gates are RTL cells and stay with the logic.
set parts [dict create logic 0.0 taps 0.0 clock_tree 0.0 hold 0.0 port_buffers 0.0 macros 0.0]
set counts [dict create logic 0 taps 0 clock_tree 0 hold 0 port_buffers 0 macros 0]
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  set master_name [$master getName]
  if {[$master isFiller] || $type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $master_name]} {
    incr skipped
    continue
  }
  if {[$master isBlock]} {
    set part macros
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $master_name]} {
    set part taps
  } elseif {[regexp {^hold[0-9]+$} $name] || [regexp {^HB[0-9]} $master_name]} {
    set part hold
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set part port_buffers
  } else {
    set part logic
    if {[string match clkload* $name]} {
      set part clock_tree
    } elseif {![string match ICG* $master_name]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set part clock_tree
          break
        }
      }
    }
  }
  dict set parts $part [expr {[dict get $parts $part] + [area [$inst getBBox]]}]
  dict incr counts $part
}

set core_area [area [$block getCoreArea]]
if {$core_area <= 0} {
  fail "core area is zero"
}
set cell_area 0.0
dict for {part value} $parts {
  set cell_area [expr {$cell_area + $value}]
  puts [format "METRIC %s_um2 %.1f" $part $value]
  puts [format "METRIC %s_cells %d" $part [dict get $counts $part]]
}
if {[dict get $counts logic] == 0} {
  fail "no standard cells"
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "METRIC filler_and_decap_cells %d" $skipped]
puts [format "METRIC core_um2 %.1f" $core_area]
puts [format "METRIC utilization_pct %.2f" $utilization]

set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
puts [format "utilization %s: %s, %.2f%% (%.1f um2 of cells and macros in %.1f um2 of core) against the %.1f%% sizing point, accepted from %.1f%% to %.1f%%" \
  $level $verdict $utilization $cell_area $core_area $target $low $high]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
