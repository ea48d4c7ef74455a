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

set early_arcs [expr {[info exists view_early_corners] && $corner in $view_early_corners}]
set raw_lib $build_dir/${level}_${corner}_raw.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $raw_lib
set source [open $raw_lib]
set lines [split [read $source] \n]
close $source

# Derates in the setup and hold constraints of the inputs.
# write_timing_model writes delays without the SDC's derates (a model written with and without them
# came out the same). The level above derates the model's clock-to-output arcs as cells, but not its
# setup and hold constraints, which hold the slice's own clock insertion and the data delay from
# each input to its register: flat timing derates both, late data against an early clock for setup
# and the reverse for hold. On the slice, 5% of those two came to some 23 ps of setup at SS on the
# pixel inputs, which the model gave away. Each input's constraint is moved by what the derates take
# from its slack in this session, for each edge of the input; the arrival at the input, which moves
# with the derated clock of its reference register, is taken out of that difference.
proc input_slacks {} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set found [dict create]
  foreach port [get_ports -quiet [all_inputs]] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    if {$name in $clock_sources} {
      continue
    }
    foreach edge {rise fall} {
      foreach kind {max min} {
        set slack [get_property $pin slack_${kind}_$edge]
        set arrival [get_property $pin arrival_${kind}_$edge]
        if {$slack eq "" || $arrival eq "" || abs($slack) > 1e5} {
          continue
        }
        dict set found $name,$kind,$edge [list $slack $arrival]
      }
    }
  }
  return $found
}
set derated [input_slacks]
unset_timing_derate
set plain [input_slacks]
array set constraint_shift {}
dict for {key values} $derated {
  if {![dict exists $plain $key]} {
    fail "$key: a slack with derates and none without"
  }
  lassign $values slack_derated arrival_derated
  lassign [dict get $plain $key] slack_plain arrival_plain
  lassign [split $key ,] name kind edge
  if {$kind eq "max"} {
    # setup: required less data delay, the arrival at the input taken out
    set constraint_shift($name,setup,$edge) \
      [expr {($slack_plain - $slack_derated) + ($arrival_plain - $arrival_derated)}]
  } else {
    set constraint_shift($name,hold,$edge) \
      [expr {($slack_plain - $slack_derated) - ($arrival_plain - $arrival_derated)}]
  }
}
if {![array size constraint_shift]} {
  fail "no input slack read for the constraint derates"
}

# Early clock-to-output arcs, for the corners where hold binds (view_early_corners).
# write_timing_model gives each output one clock-to-output arc, taken from the latest path: the
# upper end of every pin's capacitance range and the slowest edge. The level above applies its
# own early derate to that arc, but a flat analysis takes the lower ends, and on the slice at FF
# the two lay about 12 ps apart on the archive outputs, which hid hold misses at the top. Here
# every output arc is moved by the difference between the earliest and the latest arrival at
# that port, for each edge and at each load of the table, measured in this session without
# derates, as the model is written.
array set shift {}
if {$early_arcs} {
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
  set outputs [get_ports -quiet [all_outputs]]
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
}

# Move the tables
set pin_name ""
set arc_clocked 0
set check ""
set table ""
set index {}
set moved 0
set shifts {}
set checks_moved 0
set check_shifts {}
set out [open $build_dir/${level}_$corner.lib w]
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
    set pin_name $name
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set arc_clocked 0
    set check ""
    set table ""
  } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
    set arc_clocked 1
  } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> check]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> values]} {
    set index {}
    foreach value [split $values ,] {
      lappend index [string trim $value]
    }
  } elseif {$early_arcs && $arc_clocked && $table in {cell_rise cell_fall}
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
  } elseif {$check ne "" && $table in {rise_constraint fall_constraint}
            && [regexp {^(\s*values\()(.*)(\).*)$} $line -> head values tail]} {
    set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
    if {![info exists constraint_shift($pin_name,$check,$edge)]} {
      fail "$pin_name: no slack read for its $check constraint ($edge)"
    }
    set delta $constraint_shift($pin_name,$check,$edge)
    set new {}
    foreach row [regexp -all -inline {"[^"]*"} $values] {
      set numbers {}
      foreach value [split [string trim $row \"] ,] {
        lappend numbers [format %.5f [expr {[string trim $value] + $delta}]]
      }
      lappend new "\"[join $numbers {, }]\""
    }
    set line "$head[join $new {, }]$tail"
    incr checks_moved
    lappend check_shifts $delta
  }
  puts $out $line
}
close $out
if {$early_arcs && !$moved} {
  fail "no clock-to-output table moved in $raw_lib"
}
if {!$checks_moved} {
  fail "no setup or hold constraint moved in $raw_lib"
}
if {$early_arcs} {
  puts [format "views: %d clock-to-output tables moved to the earliest path, mean %.1f ps, from %.1f to %.1f ps" \
    $moved [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}] [tcl::mathfunc::min {*}$shifts] \
    [tcl::mathfunc::max {*}$shifts]]
}
puts [format "views: %d setup and hold constraints moved by the derates, mean %.1f ps, from %.1f to %.1f ps" \
  $checks_moved [expr {[tcl::mathop::+ {*}$check_shifts] / [llength $check_shifts]}] \
  [tcl::mathfunc::min {*}$check_shifts] [tcl::mathfunc::max {*}$check_shifts]]
file delete $raw_lib
