# Useful skew on the routed top, on its extracted parasitics (sourced by flow/top_hold_eco.tcl after
# flow/clock_trim.tcl, whose trim_driver and bypass_buffer it uses)
# A setup miss inside the top is mended at the clock of one register, each change tried and timed:
# - the capturing register takes a delay cell (clock_skew_N) ahead of its clock pin, kept only while
#   every path out of it keeps the setup reserve and each of its data pins keeps its hold target or
#   room for a hold cell (a hold cell of delay d at FF costs about 2 d of setup at SS, as the hold
#   rounds count it);
# - else the launching register takes its clock from the input of the buffer that drives its clock
#   pin, kept only while every path into it keeps the setup reserve.
# A change that does not better the endpoint's slack, or that takes a core clock's port registers
# over their skew budget (flow/port_skew.tcl), is undone. No register is moved more than a
# given number of steps. The hold rounds that follow mend the hold that these changes take.

set skew_buffer BUFx4f_ASAP7_75t_L
set skew_count 0
set skew_cells {}

proc skew_register {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    return ""
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    return ""
  }
  return $inst
}

proc skew_pin_slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {$value eq "" || $value > 1e5} {
    return 1e6
  }
  return $value
}

# Worst setup slack of the paths out of a register, and of the paths into it
proc skew_out_setup {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set worst [expr {min($worst, [skew_pin_slack [get_pins [$inst getName]/[[$iterm getMTerm] getName]] max])}]
    }
  }
  return $worst
}

proc skew_data_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ne "CLK" && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/$name]
    }
  }
  return $pins
}

proc skew_in_setup {inst} {
  set worst 1e6
  foreach pin [skew_data_pins $inst] {
    set worst [expr {min($worst, [skew_pin_slack $pin max])}]
  }
  return $worst
}

# Each data pin keeps its hold target, or the setup to take a hold cell that brings it there
proc skew_hold_room {inst reserve hold_target} {
  foreach pin [skew_data_pins $inst] {
    set hold [skew_pin_slack $pin min]
    if {$hold >= $hold_target} {
      continue
    }
    set need [expr {$hold_target - $hold}]
    if {[skew_pin_slack $pin max] - 2.0 * $need < $reserve} {
      return 0
    }
  }
  return 1
}

proc skew_endpoint_slack {name} {
  return [skew_pin_slack [get_pins $name] max]
}

# A port register's shift by a change (flow/port_skew.tcl), as a dict for port_skew_guard: the
# change of its clock arrival, which is the same for each clock through its mux
proc skew_port_move {inst clock_pin clock_before} {
  if {![is_port_register [$inst getName]]} {
    return [dict create]
  }
  return [dict create [$inst getName] [expr {[get_property $clock_pin arrival_max_rise] - $clock_before}]]
}

# A delay cell ahead of the capturing register's clock pin
proc skew_capture {inst endpoint reserve hold_target} {
  set clock_pin [get_pins [$inst getName]/CLK]
  set iterm [$inst findITerm CLK]
  set before [skew_endpoint_slack $endpoint]
  set clock_before [get_property $clock_pin arrival_max_rise]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set name clock_skew_$::skew_count
  incr ::skew_count
  insert_buffer -net [get_nets -of_objects $clock_pin] -load_pins [list $clock_pin] \
    -buffer_cell $::skew_buffer -location [list [um $x] [um $y]] -buffer_name $name \
    -net_name ${name}_net
  set driver [trim_driver [$iterm getNet]]
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $::skew_buffer} {
    fail "useful skew: no new delay cell drives [get_full_name $clock_pin]"
  }
  set cell [$driver getInst]
  set after [skew_endpoint_slack $endpoint]
  set moved [skew_port_move $inst $clock_pin $clock_before]
  if {$after > $before && [skew_out_setup $inst] >= $reserve
      && [skew_hold_room $inst $reserve $hold_target] && [port_skew_guard $moved] eq ""} {
    port_skew_move $moved
    lappend ::skew_cells [$cell getName]
    return [list 1 [format "%s later by %s: %.1f to %.1f ps" [$inst getName] [$cell getName] $before $after]]
  }
  bypass_buffer $cell
  return [list 0 ""]
}

# The launching register's clock pin moves to the input net of the buffer that drives it
proc skew_launch {inst endpoint reserve} {
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set driver [trim_driver $net]
  if {$driver eq ""} {
    return [list 0 ""]
  }
  set buffer [$driver getInst]
  set buffer_master [[$buffer getMaster] getName]
  if {![regexp {^BUF} $buffer_master] || [$buffer findITerm A] eq "NULL"} {
    return [list 0 ""]
  }
  set upstream [[$buffer findITerm A] getNet]
  if {$upstream eq "NULL"} {
    return [list 0 ""]
  }
  set before [skew_endpoint_slack $endpoint]
  set clock_pin [get_pins [$inst getName]/CLK]
  set clock_before [get_property $clock_pin arrival_max_rise]
  $iterm disconnect
  $iterm connect $upstream
  set after [skew_endpoint_slack $endpoint]
  set moved [skew_port_move $inst $clock_pin $clock_before]
  if {$after > $before && [skew_in_setup $inst] >= $reserve && [port_skew_guard $moved] eq ""} {
    port_skew_move $moved
    return [list 1 [format "%s earlier, ahead of %s: %.1f to %.1f ps" [$inst getName] \
      [$buffer getName] $before $after]]
  }
  $iterm disconnect
  $iterm connect $net
  return [list 0 ""]
}

proc useful_skew {setup_target reserve hold_target max_rounds max_steps} {
  set steps [dict create]
  set changes 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    # A clock pin moved to another net leaves OpenSTA's worst slack stale (release run 12 read
    # -3216.1 ps where a full update read -32.5 ps), so each round starts from a full update
    sta::delays_invalid
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $setup_target]
    set misses {}
    foreach path $paths {
      set start [get_property $path startpoint]
      lappend misses [list [get_full_name [get_property $path endpoint]] [get_full_name $start]]
    }
    set done 0
    foreach miss $misses {
      lassign $miss endpoint startpoint
      # Ports end no register path here
      if {[catch {get_pins $endpoint} end_pin] || ![llength $end_pin]} {
        continue
      }
      if {[skew_endpoint_slack $endpoint] >= $setup_target} {
        continue
      }
      set result {0 ""}
      set capture [skew_register [get_pins $endpoint]]
      if {$capture ne "" && [dict get [dict merge [dict create [$capture getName] 0] $steps] [$capture getName]] < $max_steps} {
        set result [skew_capture $capture $endpoint $reserve $hold_target]
        if {[lindex $result 0]} {
          dict incr steps [$capture getName]
        }
      }
      if {![lindex $result 0]} {
        set launch ""
        if {![catch {get_pins $startpoint} start_pin] && [llength $start_pin]} {
          set launch [skew_register $start_pin]
        }
        if {$launch ne "" && [dict get [dict merge [dict create [$launch getName] 0] $steps] [$launch getName]] < $max_steps} {
          set result [skew_launch $launch $endpoint $reserve]
          if {[lindex $result 0]} {
            dict incr steps [$launch getName]
          }
        }
      }
      if {[lindex $result 0]} {
        puts "Useful skew: [lindex $result 1]"
        incr done
        incr changes
      }
    }
    sta::delays_invalid
    puts [format "Useful skew round %d: %d changes, setup WNS %.1f ps" $round $done \
      [expr {1e12 * [sta::worst_slack_cmd max]}]]
    if {!$done} {
      break
    }
  }
  puts "Useful skew: $changes changes, [llength $::skew_cells] delay cells"
}
