# Timing-driven global placement
source [file join [file dirname [info script]] setup.tcl]

# Registers that feed a net to several hardened blocks, with the inverter or buffer behind them
proc broadcast_drivers {min_blocks} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cells [list $inst]
    set blocks 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$output getNet] getITerms] {
        set sink_inst [$sink getInst]
        if {[[$sink_inst getMaster] isBlock]} {
          incr blocks
        } elseif {[regexp {^(BUF|INV)} [[$sink_inst getMaster] getName]] && [$sink isInputSignal]} {
          foreach next [[[$sink_inst findITerm Y] getNet] getITerms] {
            if {[[[$next getInst] getMaster] isBlock]} {
              incr blocks
              lappend cells $sink_inst
            }
          }
        }
      }
    }
    if {$blocks >= $min_blocks} {
      lappend found [lsort -unique $cells]
    }
  }
  return $found
}

load_stage scan
read_constraints

# One tie cell per load
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Found on the bare netlist, before the placer buffers their nets
if {[info exists broadcast_min_blocks]} {
  set broadcast [broadcast_drivers $broadcast_min_blocks]
}

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1
global_connect

# A register that broadcasts to the whole row gains nothing in wire length from any place inside
# the row, so the placer leaves it next to its source at one end. Such registers go to the middle
# of the south band, beside the slices' control pins, before the chains are ordered, and the
# detailed placer finds them a site there.
if {[info exists broadcast_min_blocks]} {
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set moved 0
  foreach cells $broadcast {
    foreach inst $cells {
      $inst setLocation $middle [expr {[$core yMin] + [dbu [expr {$band_height / 2}]]}]
      incr moved
    }
  }
  puts "Moved $moved broadcast cells to the middle of the row"
}

save_stage global_place
