# SLVT share of the placed standard cells of one level; fails above the limit
# Usage: LEVEL=zfe_slice DB=build/zfe_slice/placed.odb [LIMIT=35] openroad -exit -no_init scripts/targets/vt_share.tcl

set level $::env(LEVEL)
set limit 35.0
if {[info exists ::env(LIMIT)]} {
  set limit $::env(LIMIT)
}
if {![file exists $::env(DB)]} {
  puts "vt share $level: FAIL (no database $::env(DB))"
  exit 1
}
read_db $::env(DB)

# Taps, end caps, fill and macros do not count
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" && ![string match "CORE*" [$master getType]]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "vt share $level: FAIL (no standard cells)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "vt share %s: %s, %d of %d cells SLVT (%.1f%%, limit %.1f%%)" $level $verdict $slvt $cells $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
