# Abstract and timing models of a routed level
source [file join [file dirname [info script]] setup.tcl]

set view $::env(VIEW)
# The level's view settings, where it has them: view_clock_slew and view_early_corners
if {[file exists $flow_dir/views_$level.tcl]} {
  source $flow_dir/views_$level.tcl
}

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
# The clock's slew at the level's clock port, as the level above delivers it (view_clock_slew in the
# level's settings). Without it the port is ideal and the model's insertion, clock-to-output and
# hold constraints come out a few ps short of what the block sees in place.
if {[info exists view_clock_slew]} {
  puts $target "set_input_transition [dict get $view_clock_slew $corner] \[get_ports clk\]"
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

if {![info exists view_early_corners] || $corner ni $view_early_corners} {
  write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
  exit
}

# Early clock-to-output arcs, for the corners where hold binds (view_early_corners).
# write_timing_model gives each output one clock-to-output arc, taken from the latest path: the
# upper end of every pin's capacitance range and the slowest edge. The level above applies its
# own early derate to that arc, but a flat analysis takes the lower ends, and on the slice at FF
# the two lay about 12 ps apart on the archive outputs, which hid hold misses at the top. Here
# every output arc is moved by the difference between the earliest and the latest arrival at
# that port, for each edge and at each load of the table, measured in this session. Setup
# constraints, hold constraints and slews keep what write_timing_model wrote.
set raw_lib $build_dir/${level}_${corner}_latest.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $raw_lib

# Loads of the clock-to-output tables
set source [open $raw_lib]
set lines [split [read $source] \n]
close $source
set loads {}
foreach line $lines {
  if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
    foreach value [split $values ,] {
      set value [string trim $value]
      if {$value ni $loads} {
        lappend loads $value
      }
    }
  }
}
if {![llength $loads]} {
  fail "no table loads in $raw_lib"
}

# Earliest minus latest arrival at each output, by edge and load. write_timing_model writes
# delays without the SDC's derates (a model written with and without them came out the same), and
# the level above derates the arcs itself, so the arrivals here are taken without derates too.
unset_timing_derate
set outputs [get_ports -quiet [all_outputs]]
array set shift {}
foreach load $loads {
  set_load $load [all_outputs]
  foreach port $outputs {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {$late eq "" || $early eq ""} {
        continue
      }
      if {$early > $late} {
        fail "$name: earliest $edge arrival $early over the latest $late at $load fF"
      }
      set shift($name,$edge,$load) [expr {$early - $late}]
    }
  }
}

# Move the tables
set pin_name ""
set arc_clocked 0
set table ""
set index {}
set moved 0
set shifts {}
set out [open $build_dir/${level}_$corner.lib w]
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
    set pin_name $name
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set arc_clocked 0
    set table ""
  } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
    set arc_clocked 1
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
    set index {}
    foreach value [split $values ,] {
      lappend index [string trim $value]
    }
  } elseif {$arc_clocked && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail]} {
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    set old [split $values ,]
    if {[llength $old] != [llength $index]} {
      fail "$pin_name $table: [llength $old] values for [llength $index] loads"
    }
    set new {}
    foreach value $old load $index {
      if {![info exists shift($pin_name,$edge,$load)]} {
        fail "$pin_name: no arrival for $edge at $load fF"
      }
      set delta $shift($pin_name,$edge,$load)
      lappend new [format %.5f [expr {[string trim $value] + $delta}]]
      lappend shifts $delta
    }
    set line "$head[join $new ,]$tail"
    incr moved
  }
  puts $out $line
}
close $out
if {!$moved} {
  fail "no clock-to-output table moved in $raw_lib"
}
set sum 0.0
foreach delta $shifts {
  set sum [expr {$sum + $delta}]
}
puts [format "views: %d clock-to-output tables moved to the earliest path, mean %.1f ps, from %.1f to %.1f ps" \
  $moved [expr {$sum / [llength $shifts]}] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
file delete $raw_lib
