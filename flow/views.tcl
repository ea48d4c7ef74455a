# Abstract and timing models of a routed level
source [file join [file dirname [info script]] setup.tcl]

set view $::env(VIEW)

if {$view eq "lef"} {
  load_stage final
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

# One corner per session. The model is written from the constraints without set_driving_cell,
# since write_timing_model would count the port driver into every arc.
set corner $::env(CORNER)
load_stage final $corner
read_spef $build_dir/final.spef

set source [open $sdc_file]
set views_sdc $build_dir/views_$corner.sdc
set target [open $views_sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

if {$view eq "latency"} {
  # Mean clock arrival at the registers from the clock port, in the same session as the timing
  # model: one corner, no driving cell, so that the top sees the insertion that its model implies.
  # The top's clock balance reads it.
  set sum 0.0
  set registers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if {$arrival eq ""} {
        puts "FLOW-ERROR no clock arrival at [$inst getName]/CLK"
        exit 1
      }
      set sum [expr {$sum + $arrival}]
      incr registers
    }
  }
  if {!$registers} {
    puts "FLOW-ERROR no registers"
    exit 1
  }
  set out [open $build_dir/${level}_$corner.latency w]
  puts $out [format "register_latency_ps %.1f" [expr {$sum / $registers}]]
  puts $out "registers $registers"
  close $out
  exit
}

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
