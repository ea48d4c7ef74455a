# Supply feed points of the top at its bumps, written into the [power] section of the sign-off
# configuration, which must stay the file's last section
# Usage: LEVEL=zfe_top DB=build/zfe_top/macros.odb openroad -exit -no_init scripts/power/bump_sources.tcl

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Bump array centred on the die, VDD where column and row add up to an even number
set columns [expr {int(floor($die_x1 / $bump_pitch))}]
set rows [expr {int(floor($die_y1 / $bump_pitch))}]
set first_x [expr {($die_x1 - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_y1 - ($rows - 1) * $bump_pitch) / 2}]

# Strap centre lines of each rail on M8 (horizontal) and M9 (vertical)
foreach rail {VDD VSS} {
  set m8($rail) {}
  set m9($rail) {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M8"} {
        lappend m8($rail) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } elseif {$layer eq "M9"} {
        lappend m9($rail) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set m8($rail) [lsort -real -unique $m8($rail)]
  set m9($rail) [lsort -real -unique $m9($rail)]
  if {[llength $m8($rail)] == 0 || [llength $m9($rail)] == 0} {
    puts "bump sources: FAIL (no M8 or M9 straps of $rail)"
    exit 1
  }
}

# One feed point where an M9 and an M8 strap of the bump's rail cross under its pad
set half_pad [expr {$bump_pad / 2}]
set lines [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set rail [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set points {}
    foreach strap_x $m9($rail) {
      if {abs($strap_x - $x) > $half_pad} {
        continue
      }
      foreach strap_y $m8($rail) {
        if {abs($strap_y - $y) <= $half_pad} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
        }
      }
    }
    if {[llength $points] == 0} {
      puts [format "bump sources: FAIL (no strap crossing of %s under the bump at %.2f, %.2f)" $rail $x $y]
      exit 1
    }
    dict lappend lines $rail "  [join $points {, }],"
    dict incr bumps $rail
  }
}

# The [power] section replaces the old one at the end of the configuration
set config_file $project_root/signoff/zfe_top.toml
set handle [open $config_file]
set text [read $handle]
close $handle
set start [string first "\n\[power\]\n" $text]
if {$start >= 0} {
  if {[regexp {\n\[[^\n]*\]\n} [string range $text [expr {$start + 8}] end]]} {
    puts "bump sources: FAIL (\[power\] is not the last section of $config_file)"
    exit 1
  }
  set text [string range $text 0 $start]
} else {
  set text "[string trimright $text]\n\n"
}
append text "\[power\]\n"
append text "# Written by scripts/power/bump_sources.tcl: $columns x $rows bumps at $bump_pitch um pitch,\n"
append text "# pads $bump_pad um square, a point at each crossing of the rail's M8 and M9 straps under a pad\n"
foreach rail {VDD VSS} {
  append text "sources.$rail = \[\n[join [dict get $lines $rail] \n]\n\]\n"
}
set handle [open $config_file w]
puts -nonewline $handle $text
close $handle
puts [format "bump sources: %d x %d bumps from (%.2f, %.2f), %d VDD and %d VSS" \
  $columns $rows $first_x $first_y [dict get $bumps VDD] [dict get $bumps VSS]]
