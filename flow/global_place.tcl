# Timing-driven global placement
source [file join [file dirname [info script]] setup.tcl]

# Places of the loads of a net, seen through buffers and inverters
proc load_xs {net depth} {
  set xs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$depth < 40 && ![$master isBlock] && [regexp {^(BUF|INV)} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend xs {*}[load_xs $output [expr {$depth + 1}]]
        continue
      }
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return $xs
}

# Inverters that each register drives directly, taken before the placer buffers the nets between
proc output_inverters {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set inverters {}
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$output getNet] getITerms] {
        if {[$sink isInputSignal] && [string match INV* [[[$sink getInst] getMaster] getName]]} {
          lappend inverters [$sink getInst]
        }
      }
    }
    dict set found $inst $inverters
  }
  return $found
}

# Registers whose loads spread over the row, at least the given share of them on either side of
# its middle, with their output inverters
proc row_spanning_drivers {share inverters} {
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set xs [load_xs [$output getNet] 0]
      set west 0
      foreach x $xs {
        if {$x < $middle} {
          incr west
        }
      }
      set east [expr {[llength $xs] - $west}]
      if {[llength $xs] < 2 || min($west, $east) < $share * [llength $xs]} {
        continue
      }
      lappend found $inst {*}[dict get $inverters $inst]
    }
  }
  return [lsort -unique $found]
}

load_stage scan
read_constraints

# One tie cell per load
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

if {[info exists row_span_share]} {
  set inverters [output_inverters]
}

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1
global_connect

# A register that feeds both halves of a long row gains nothing in wire length from any place
# between its loads, so the placer leaves it next to its source at one end. Such registers go to the
# middle of the south band before the chains are ordered, and the detailed placer finds them a
# site there.
if {[info exists row_span_share]} {
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set moved [row_spanning_drivers $row_span_share $inverters]
  foreach inst $moved {
    $inst setLocation $middle [expr {[$core yMin] + [dbu [expr {$band_height / 2}]]}]
  }
  puts "Moved [llength $moved] cells of row-spanning registers to the middle of the row"
}

save_stage global_place
