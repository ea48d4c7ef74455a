# Clock trim on the routed top, on its extracted parasitics (sourced by flow/top_hold_eco.tcl)
# The balance (flow/top_balance.tcl) sets the slices' clock pins and the top's registers on placement
# estimates, and routing moves them. Before the hold cells go in, the clock is trimmed where the
# routed top shows it off the balance, with func selected (test_mode at 0):
# - a slice whose clock pin comes later than the earliest slice's gives up delay buffers of the
#   balance's chain ahead of its mux's core input (A1), nearest the mux first, while a buffer's own
#   delay fits into that lead at SS (late arrival) and at FF (early arrival), within a tolerance;
# - a register of the core clock in the top whose clock comes more than a margin before the mean of
#   the top's core-clock registers at SS takes delay buffers (clock_trim_N) at its clock pin, one at
#   a time, until it lies within that margin. cfg_enable's register, clocked early by design
#   (flow/top_balance.tcl), is left as it is; one more than late_margin after that mean takes its
#   clock from the input net of the tree buffer that drives it;
# - a port register of a core clock that lies farther than the port skew budget from the mean of its
#   clock's port registers at SS (flow/port_skew.tcl) is brought in, the farthest first: an early
#   one takes delay buffers at its clock pin, a late one takes its clock from the input of the tree
#   buffer that drives its pin. A port register may lie further out than trim_registers' six
#   buffers reach, so this step takes up to port_trim_max_steps;
# - every slice takes the same delay buffers ahead of its mux while the slices' registers (clock pin
#   and the slice's insertion) come before the top's on the mean, in func and for phase 0 in test;
# - in test, a slice of shift phase 1, 2 or 3 whose clock pin comes later than its phase partner's
#   gives up delay buffers ahead of its mux's phase input (B1), by the same rule as the first;
# - a clock gate of the top whose registers capture from a slice and miss the hold target with the
#   margin for a slice's edge (flow/top_hold_eco.tcl: boundary_margin) gives up delay buffers of the
#   balance on its feed, nearest the gate first, while each buffer's delay at FF fits into the hold
#   that they lack, the setup into them keeps a reserve after the buffer's delay at SS, and the
#   paths from them to output ports, which no hold cell mends, keep the hold target. One gate's
#   feed gives back hold to all its registers at once, where hold cells would take one a register.
# Every change is by name and query; nothing is routed here. The caller releases the clock network
# before and holds it again after.

set trim_tolerance 3.0
# The floor of trim_registers lies trim_margin below the top's mean; with the late registers held to
# late_margin above it, the top's own spread stays within the phase-0 skew limit of 100 ps.
set trim_margin 40.0
set trim_buffer BUFx4f_ASAP7_75t_L
set trim_max_per_register 6
set trim_setup_reserve 25.0
set trim_count 0

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Takes a buffer out: its loads move to its input net, and the buffer and its output net go
proc bypass_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    fail "buffer [$inst getName] is not connected on A and Y"
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength [$out_net getBTerms]]} {
    fail "buffer [$inst getName] drives a port"
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
}

source $::flow_dir/port_skew.tcl

proc trim_arrival {pin kind} {
  set value [get_property $pin arrival_${kind}_rise]
  if {$value eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc trim_slice_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
      dict set pins $index [get_pins "[$inst getName]/clk"]
    }
  }
  if {[dict size $pins] == 0} {
    fail "clock trim: no slices found"
  }
  return $pins
}

proc trim_slice_mux {index} {
  set inst [[ord::get_db_block] findInst "g_slice\\\[$index\\\].u_clock.u_mux"]
  if {$inst eq "NULL"} {
    fail "clock trim: no clock mux for slice $index"
  }
  return $inst
}

# The delay buffer nearest a mux input (the core input A1, or the phase input B1), if it drives
# that input alone
proc trim_candidate {mux {input A1}} {
  set driver [trim_driver [[$mux findITerm $input] getNet]]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match clock_delay_* [$inst getName]]} {
    return ""
  }
  if {[llength [[$driver getNet] getITerms]] != 2 || [llength [[$driver getNet] getBTerms]]} {
    return ""
  }
  return $inst
}

proc trim_slices {} {
  set pins [trim_slice_pins]
  set removed 0
  set round 0
  while {$round < 40} {
    incr round
    set early_ss 1e9
    set early_ff 1e9
    dict for {index pin} $pins {
      set early_ss [expr {min($early_ss, [trim_arrival $pin max])}]
      set early_ff [expr {min($early_ff, [trim_arrival $pin min])}]
    }
    set changed 0
    dict for {index pin} $pins {
      set lead_ss [expr {[trim_arrival $pin max] - $early_ss}]
      set lead_ff [expr {[trim_arrival $pin min] - $early_ff}]
      set buffer [trim_candidate [trim_slice_mux $index]]
      if {$buffer eq ""} {
        continue
      }
      set name [$buffer getName]
      set delay_ss [expr {[trim_arrival [get_pins $name/Y] max] - [trim_arrival [get_pins $name/A] max]}]
      set delay_ff [expr {[trim_arrival [get_pins $name/Y] min] - [trim_arrival [get_pins $name/A] min]}]
      if {$delay_ss <= $lead_ss + $::trim_tolerance && $delay_ff <= $lead_ff + $::trim_tolerance} {
        puts [format "Clock trim: slice %d leads by %.1f ps SS, %.1f ps FF; %s out (%.1f / %.1f ps)" \
          $index $lead_ss $lead_ff $name $delay_ss $delay_ff]
        bypass_buffer $buffer
        incr removed
        set changed 1
        # One buffer a round: the earliest slice may change
        break
      }
    }
    if {!$changed} {
      break
    }
  }
  dict for {index pin} $pins {
    puts [format "Clock trim: slice %d clock pin %.1f ps SS, %.1f ps FF" $index \
      [trim_arrival $pin max] [trim_arrival $pin min]]
  }
  puts "Clock trim: $removed delay buffers out ahead of the slice muxes"
  return $removed
}

# The same in test, within each shift phase that holds slices alone (phases 1 to 3; phase 0 also
# clocks every register of the top): a slice whose clock pin comes later than its phase partner's
# gives up delay buffers ahead of its mux's phase input (B1). The balance puts those buffers in
# steps of about 20 ps at SS; on run top_route_13 it left slice 7 33 ps after slice 3 at their
# phase inputs, and phase 3 spread over 107.7 ps at SS in the flat skew script.
proc trim_phase_slices {} {
  set pins [trim_slice_pins]
  set count [dict size $pins]
  set removed 0
  for {set phase 1} {$phase < 4} {incr phase} {
    set group {}
    dict for {index pin} $pins {
      if {($index + 8 - $count) % 4 == $phase} {
        lappend group $index
      }
    }
    if {[llength $group] < 2} {
      continue
    }
    for {set round 0} {$round < 20} {incr round} {
      set early_ss 1e9
      set early_ff 1e9
      foreach index $group {
        set pin [dict get $pins $index]
        set early_ss [expr {min($early_ss, [trim_arrival $pin max])}]
        set early_ff [expr {min($early_ff, [trim_arrival $pin min])}]
      }
      set changed 0
      foreach index $group {
        set pin [dict get $pins $index]
        set lead_ss [expr {[trim_arrival $pin max] - $early_ss}]
        set lead_ff [expr {[trim_arrival $pin min] - $early_ff}]
        set buffer [trim_candidate [trim_slice_mux $index] B1]
        if {$buffer eq ""} {
          continue
        }
        set name [$buffer getName]
        set delay_ss [expr {[trim_arrival [get_pins $name/Y] max] - [trim_arrival [get_pins $name/A] max]}]
        set delay_ff [expr {[trim_arrival [get_pins $name/Y] min] - [trim_arrival [get_pins $name/A] min]}]
        if {$delay_ss <= $lead_ss + $::trim_tolerance && $delay_ff <= $lead_ff + $::trim_tolerance} {
          puts [format "Clock trim: phase %d, slice %d leads by %.1f ps SS, %.1f ps FF; %s out (%.1f / %.1f ps)" \
            $phase $index $lead_ss $lead_ff $name $delay_ss $delay_ff]
          bypass_buffer $buffer
          incr removed
          set changed 1
          break
        }
      }
      if {!$changed} {
        break
      }
    }
    foreach index $group {
      set pin [dict get $pins $index]
      puts [format "Clock trim: phase %d, slice %d clock pin %.1f ps SS, %.1f ps FF" $phase $index \
        [trim_arrival $pin max] [trim_arrival $pin min]]
    }
  }
  puts "Clock trim: $removed delay buffers out ahead of the slice muxes' phase inputs"
  return $removed
}

# Slice insertion: the mean register clock arrival behind a slice's clock pin, as the balance reads
# it (flow/top_balance.tcl)
proc trim_slice_insertion {} {
  set latency [dict create]
  foreach corner {SS FF} {
    set path $::project_root/build/zfe_slice/zfe_slice_$corner.latency
    if {![file exists $path]} {
      fail "clock trim: no slice insertion figure at $corner ($path)"
    }
    set handle [open $path]
    while {[gets $handle line] >= 0} {
      regexp {^register_latency_ps\s+(\S+)} $line -> value
    }
    close $handle
    if {![info exists value]} {
      fail "clock trim: no register latency in $path"
    }
    dict set latency $corner $value
    unset value
  }
  return $latency
}

# Mean clock arrival of registers, at SS (max) or FF (min)
proc trim_mean {pins kind} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [trim_arrival $pin $kind]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Slices against the top's registers
# trim_slices brings every slice to the earliest one, and routing moves the two sides apart, so the
# slices' registers can end up well before the top's, which widens the flat clock skew of clk and
# takes setup from the paths from the top into the slices. Here every slice of a
# group takes the same delay buffers ahead of its mux input (A1 in func, B1 in test for the slices
# of phase 0, which the top's registers share), one buffer a slice each round, while the gap of the
# slices' mean register arrival to the top's, both corners counted as the balance counts them,
# exceeds the tolerance and one more buffer leaves less of it.
set lag_tolerance 6.0
set lag_ratio 0.6
set lag_max_rounds 4

proc trim_lag_gap {slice_pins register_pins insertion} {
  set slow [expr {[trim_mean $register_pins max] - [trim_mean $slice_pins max] - [dict get $insertion SS]}]
  set fast [expr {[trim_mean $register_pins min] - [trim_mean $slice_pins min] - [dict get $insertion FF]}]
  return [list [expr {($slow + $fast) / (1.0 + $::lag_ratio)}] $slow $fast]
}

proc trim_slice_lag {title indexes input register_pins} {
  set insertion [trim_slice_insertion]
  set pins [trim_slice_pins]
  set slice_pins [lmap index $indexes {dict get $pins $index}]
  lassign [trim_lag_gap $slice_pins $register_pins $insertion] gap slow fast
  puts [format "Slice lag, %s: slices %s %.1f ps before the top's registers at SS, %.1f ps at FF (taken as %.1f ps)" \
    $title [join $indexes ,] $slow $fast $gap]
  set added 0
  for {set round 0} {$round < $::lag_max_rounds && $gap > $::lag_tolerance} {incr round} {
    set cells {}
    foreach index $indexes {
      set mux [trim_slice_mux $index]
      set iterm [$mux findITerm $input]
      lassign [$mux getLocation] x y
      set name clock_lag_$::trim_count
      incr ::trim_count
      insert_buffer -net [get_nets [[$iterm getNet] getName]] \
        -load_pins [list [get_pins "[$mux getName]/$input"]] -buffer_cell $::trim_buffer \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
      set driver [trim_driver [$iterm getNet]]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $::trim_buffer} {
        fail "slice lag: no new buffer drives [$mux getName]/$input"
      }
      lappend cells [$driver getInst]
    }
    lassign [trim_lag_gap $slice_pins $register_pins $insertion] now slow fast
    if {abs($now) >= abs($gap)} {
      foreach cell $cells {
        bypass_buffer $cell
      }
      puts [format "Slice lag, %s: one more buffer a slice would leave %.1f ps, not taken" $title $now]
      break
    }
    foreach cell $cells {
      lappend ::trim_cells [$cell getName]
    }
    incr added [llength $cells]
    set gap $now
    puts [format "Slice lag, %s: one buffer a slice more, %.1f ps at SS and %.1f ps at FF left (%.1f)" \
      $title $slow $fast $gap]
  }
  puts "Slice lag, $title: $added buffers ahead of the slice muxes"
  return $added
}

# Core-clock registers of the top, their clock pins, without SRAMs, slices and clock gates
proc trim_core_registers {} {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[string match $::trim_exempt [$inst getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc trim_registers {} {
  set pins [trim_core_registers]
  if {![llength $pins]} {
    fail "clock trim: no core-clock registers in the top"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [trim_arrival $pin max]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  set floor [expr {$mean - $::trim_margin}]
  puts [format "Clock trim: %d core-clock registers in the top, mean clock arrival %.1f ps SS" \
    [llength $pins] $mean]
  set raised 0
  set buffers 0
  foreach pin $pins {
    set before [trim_arrival $pin max]
    if {$before >= $floor} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    set added 0
    while {[trim_arrival $pin max] < $floor && $added < $::trim_max_per_register} {
      set name clock_trim_$::trim_count
      incr ::trim_count
      insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -buffer_cell $::trim_buffer -location [list [um $x] [um $y]] -buffer_name $name \
        -net_name ${name}_net
      # insert_buffer may number the name: the new cell is the driver of the pin's net
      set driver [trim_driver [$iterm getNet]]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $::trim_buffer} {
        fail "clock trim: no new buffer drives [get_full_name $pin]"
      }
      # A later clock costs the paths out of the register setup: the buffer stays only while they
      # keep trim_setup_reserve at SS
      set out_setup [register_pin_slack $inst max output]
      if {$out_setup < $::trim_setup_reserve} {
        bypass_buffer [$driver getInst]
        puts [format "Clock trim: %s keeps %d buffers, the paths out of it at %.1f ps of setup with one more" \
          [get_full_name $pin] $added $out_setup]
        break
      }
      lappend ::trim_cells [[$driver getInst] getName]
      incr added
    }
    puts [format "Clock trim: %s from %.1f to %.1f ps SS by %d buffers" [get_full_name $pin] \
      $before [trim_arrival $pin max] $added]
    incr raised
    incr buffers $added
  }
  puts "Clock trim: $raised registers raised by $buffers buffers"
}

# Late trees of the top
# The balance (flow/top_balance.tcl) pads each tap's tree and each clock gate's feed with delay
# buffers (clock_delay_*) up to the latest one, on placement estimates. A long tap wire that routes
# slower than estimated leaves its whole tree late against the top's mean, further than
# trim_late_registers, which moves a few registers a net, can bring in.
# A delay buffer of the balance that drives one load and has a short input wire (under
# late_tree_wire at SS, so that its loads are timed right on its input net once it goes) is taken
# out, the latest tree first, where the mean clock arrival of the core-clock registers behind it
# comes more than late_tree_margin after the top's mean at SS or at FF. It goes while that mean stays
# no more than late_tree_margin before the top's at either corner without the buffer's delay (a long
# wire weighs more at FF than buffers do, so a tree can be later at FF than at SS), the paths into
# the registers keep late_tree_reserve of setup at SS, and no register behind it falls below the
# floor of trim_registers or takes a port register outside its skew budget. A buffer with a slice
# behind it is left to the slice steps.
set late_tree_margin 10.0
set late_tree_reserve 25.0
set late_tree_wire 5.0
set late_tree_max 60

# Registers behind a net, through buffers, inverters and clock gates; {} when a slice is behind it
proc tree_registers {net} {
  set registers {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[$master isBlock]} {
        return {}
      }
      if {[string match ICG* $master_name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers $inst
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

proc trim_late_trees {} {
  set core [dict create]
  foreach pin [trim_core_registers] {
    dict set core [[sta::sta_to_db_pin $pin] getInst] $pin
  }
  set removed 0
  set refused [dict create]
  while {$removed < $::late_tree_max} {
    set pins [dict values $core]
    set mean_ss [trim_mean $pins max]
    set mean_ff [trim_mean $pins min]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![string match clock_delay_* $name] || [dict exists $refused $name]} {
        continue
      }
      set output [$inst findITerm Y]
      set input [$inst findITerm A]
      if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      set out_net [$output getNet]
      if {[llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]]} {
        continue
      }
      set registers {}
      foreach register [tree_registers $out_net] {
        if {[dict exists $core $register]} {
          lappend registers $register
        }
      }
      if {![llength $registers]} {
        continue
      }
      set behind {}
      foreach register $registers {
        lappend behind [dict get $core $register]
      }
      set late_ss [expr {[trim_mean $behind max] - $mean_ss}]
      set late_ff [expr {[trim_mean $behind min] - $mean_ff}]
      if {max($late_ss, $late_ff) > $::late_tree_margin} {
        lappend candidates [list $inst $registers $late_ss $late_ff [expr {max($late_ss, $late_ff)}]]
      }
    }
    set done 0
    foreach candidate [lsort -real -decreasing -index 4 $candidates] {
      lassign $candidate inst registers late_ss late_ff
      set name [$inst getName]
      set driver [trim_driver [[$inst findITerm A] getNet]]
      if {$driver eq ""} {
        dict set refused $name 1
        continue
      }
      set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set wire [expr {[trim_arrival [get_pins $name/A] max] - [trim_arrival $driver_pin max]}]
      set delay_ss [expr {[trim_arrival [get_pins $name/Y] max] - [trim_arrival [get_pins $name/A] max]}]
      set delay_ff [expr {[trim_arrival [get_pins $name/Y] min] - [trim_arrival [get_pins $name/A] min]}]
      if {$wire >= $::late_tree_wire
          || min($late_ss - $delay_ss, $late_ff - $delay_ff) < -$::late_tree_margin} {
        continue
      }
      set guard [gate_trim_guard $registers $delay_ss]
      if {$guard ne ""} {
        dict set refused $name 1
        puts [format "Late tree: %s kept (%d registers %.1f / %.1f ps late at SS / FF): %s" $name \
          [llength $registers] $late_ss $late_ff $guard]
        continue
      }
      set setup_in 1e6
      foreach register $registers {
        set setup_in [expr {min($setup_in, [register_pin_slack $register max input])}]
      }
      if {$setup_in - $delay_ss < $::late_tree_reserve} {
        dict set refused $name 1
        puts [format "Late tree: %s kept (%d registers %.1f / %.1f ps late at SS / FF): setup in %.1f ps" \
          $name [llength $registers] $late_ss $late_ff $setup_in]
        continue
      }
      bypass_buffer $inst
      set ::trim_cells [lsearch -all -inline -not -exact $::trim_cells $name]
      incr removed
      set done 1
      puts [format "Late tree: %s out (%.1f / %.1f ps), %d registers %.1f / %.1f ps after the mean at SS / FF" \
        $name $delay_ss $delay_ff [llength $registers] $late_ss $late_ff]
      break
    }
    if {!$done} {
      break
    }
  }
  puts "Late trees: $removed delay buffers out"
}

# Late registers of the top
# trim_registers raises the early registers to its floor, and this step brings in the late ones, so
# that the top's own spread alone does not take shift phase 0 over its skew limit.
# A register more than late_margin after the mean takes its clock from the input net of the tree
# buffer that drives it, the latest first, at most late_per_net registers on one such net, and
# keeps it while its arrival falls and stays above the floor, the paths into it keep
# late_reserve of setup and the port registers keep their skew budget.
# A moved register hangs on a net of the tree's upper levels, whose wire and driver were sized for a
# few buffers, so it moves only where its clock pin lies within late_reach (um, Manhattan) of that
# net's driver, and at most late_per_net registers join one net; more, or farther, take the net's
# clock pins over the slew limit of 60 ps at TT.
set late_margin 35.0
set late_reserve 25.0
set late_per_net 8
set late_reach 20.0

proc trim_late_registers {} {
  set pins [trim_core_registers]
  set mean [trim_mean $pins max]
  set floor [expr {$mean - $::trim_margin}]
  set late {}
  foreach pin $pins {
    set arrival [trim_arrival $pin max]
    if {$arrival > $mean + $::late_margin} {
      lappend late [list $pin $arrival]
    }
  }
  set per_net [dict create]
  set moved 0
  foreach entry [lsort -real -decreasing -index 1 $late] {
    lassign $entry pin before
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set driver [trim_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    if {$upstream eq "NULL"} {
      continue
    }
    set key [$upstream getName]
    if {[dict exists $per_net $key] && [dict get $per_net $key] >= $::late_per_net} {
      continue
    }
    set upstream_driver [trim_driver $upstream]
    if {$upstream_driver eq ""} {
      continue
    }
    lassign [$upstream_driver getAvgXY] found_driver driver_x driver_y
    lassign [$iterm getAvgXY] found_pin pin_x pin_y
    if {!$found_driver || !$found_pin
        || [um [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]] > $::late_reach} {
      continue
    }
    $iterm disconnect
    $iterm connect $upstream
    set after [trim_arrival $pin max]
    set name [$inst getName]
    set guard ""
    if {[is_port_register $name]} {
      set guard [port_skew_guard [dict create $name [expr {$after - $before}]]]
    }
    if {$after < $before - 2.0 && $after >= $floor && $guard eq ""
        && [register_pin_slack $inst max input] >= $::late_reserve} {
      if {[is_port_register $name]} {
        port_skew_move [dict create $name [expr {$after - $before}]]
      }
      dict incr per_net $key
      incr moved
      puts [format "Late register: %s from %.1f to %.1f ps SS, ahead of %s" [get_full_name $pin] \
        $before $after [[$driver getInst] getName]]
    } else {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts [format "Late registers: %d of %d more than %.1f ps after the mean of %.1f ps SS moved ahead of their buffer" \
    $moved [llength $late] $::late_margin $mean]
}

# Port registers farther than the budget from their clock's mean, the farthest first, one step at a
# time: an early register takes a delay buffer at its clock pin while the paths out of it keep
# port_trim_reserve of setup; a late one, once, moves its clock pin to the input net of the buffer
# that drives it while the paths into it keep that reserve. A step that does not bring the register
# nearer the mean, or that widens the spread, is undone, and the register is left.
set port_trim_reserve 25.0
set port_trim_max_steps 40

proc register_pin_slack {inst kind side} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    set input [expr {[$iterm isInputSignal] && [$mterm getName] ne "CLK"}]
    if {($side eq "input" && $input) || ($side eq "output" && [$iterm isOutputSignal])} {
      set value [get_property [get_pins [$inst getName]/[$mterm getName]] slack_$kind]
      if {$value ne "" && $value < 1e5} {
        set worst [expr {min($worst, $value)}]
      }
    }
  }
  return $worst
}

proc trim_port_registers {} {
  set left [dict create]
  set steps 0
  foreach clock $::port_skew_clocks {
    while {$steps < $::port_trim_max_steps} {
      port_skew_refresh
      lassign [port_skew $clock] spread mean
      set budget [port_skew_budget $clock]
      if {$spread <= $budget} {
        break
      }
      set worst ""
      set distance 0.0
      foreach entry [dict get $::port_skew_pins $clock] {
        lassign $entry name pin
        set away [expr {abs([dict get $::port_skew_arrivals $name] - $mean)}]
        if {![dict exists $left $name] && $away > $distance} {
          set worst $entry
          set distance $away
        }
      }
      if {$worst eq "" || $distance <= $budget} {
        puts [format "Port trim: %s spread %.1f ps, set by registers that cannot move" $clock $spread]
        break
      }
      lassign $worst name pin
      set inst [[ord::get_db_block] findInst $name]
      set iterm [$inst findITerm CLK]
      set arrival [dict get $::port_skew_arrivals $name]
      incr steps
      if {$arrival < $mean} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [$inst getLocation] x y
        }
        set cell_name clock_trim_$::trim_count
        incr ::trim_count
        insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
          -buffer_cell $::trim_buffer -location [list [um $x] [um $y]] -buffer_name $cell_name \
          -net_name ${cell_name}_net
        set driver [trim_driver [$iterm getNet]]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $::trim_buffer} {
          fail "port trim: no new buffer drives [get_full_name $pin]"
        }
        set cell [$driver getInst]
        port_skew_refresh
        lassign [port_skew $clock] now now_mean
        set away [expr {abs([dict get $::port_skew_arrivals $name] - $now_mean)}]
        if {$away < $distance - 0.1 && $now <= $spread + 0.05
            && [register_pin_slack $inst max output] >= $::port_trim_reserve} {
          lappend ::trim_cells [$cell getName]
          puts [format "Port trim: %s %.1f ps before the mean of %s, later by %s; spread %.1f to %.1f ps" \
            $name [expr {$mean - $arrival}] $clock [$cell getName] $spread $now]
        } else {
          bypass_buffer $cell
          dict set left $name 1
          puts [format "Port trim: %s %.1f ps before the mean of %s is left (spread %.1f ps with a buffer, setup out %.1f ps)" \
            $name [expr {$mean - $arrival}] $clock $now [register_pin_slack $inst max output]]
        }
      } else {
        set net [$iterm getNet]
        set driver [trim_driver $net]
        set upstream "NULL"
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set upstream [[[$driver getInst] findITerm A] getNet]
        }
        if {$upstream eq "NULL"} {
          dict set left $name 1
          puts [format "Port trim: %s %.1f ps after the mean of %s is left (no tree buffer drives it)" \
            $name [expr {$arrival - $mean}] $clock]
          continue
        }
        $iterm disconnect
        $iterm connect $upstream
        port_skew_refresh
        lassign [port_skew $clock] now now_mean
        set away [expr {abs([dict get $::port_skew_arrivals $name] - $now_mean)}]
        if {$away < $distance - 0.1 && $now <= $spread + 0.05
            && [register_pin_slack $inst max input] >= $::port_trim_reserve} {
          puts [format "Port trim: %s %.1f ps after the mean of %s, ahead of %s; spread %.1f to %.1f ps" \
            $name [expr {$arrival - $mean}] $clock [[$driver getInst] getName] $spread $now]
        } else {
          $iterm disconnect
          $iterm connect $net
          puts [format "Port trim: %s %.1f ps after the mean of %s is left (spread %.1f ps ahead of its buffer, setup in %.1f ps)" \
            $name [expr {$arrival - $mean}] $clock $now [register_pin_slack $inst max input]]
        }
        # A late register moves once
        dict set left $name 1
      }
    }
    port_skew_refresh
    lassign [port_skew $clock] spread mean
    puts [format "Port trim: %s port registers within %.1f ps of their mean %.1f ps SS" $clock $spread $mean]
  }
}

# Registers behind a top clock gate, through the buffers of its local tree
proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers $inst
        }
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# Delay buffers of the balance on a gate's feed: from the gate's clock input upward through
# buffers that drive one load each, the clock_delay_* among them, nearest the gate first
proc gate_feed_buffers {gate} {
  set buffers {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      break
    }
    set driver [trim_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    # The session times a bypassed buffer's loads on its input net's old parasitics, which lack
    # the wire to them: only a buffer whose input wire is short (under 5 ps at SS) is a candidate.
    # On a test on run top_route_12 a buffer behind 60 ps of wire read 80 ps early once bypassed.
    set name [$inst getName]
    if {[string match clock_delay_* $name]} {
      set wire 0.0
      set upstream [trim_driver [[$inst findITerm A] getNet]]
      if {$upstream ne ""} {
        set driver_pin [get_pins "[[$upstream getInst] getName]/[[$upstream getMTerm] getName]"]
        set wire [expr {[trim_arrival [get_pins $name/A] max] - [trim_arrival $driver_pin max]}]
      }
      if {$wire < 5.0} {
        lappend buffers $inst
      }
    }
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

proc pin_slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {$value eq "" || $value > 1e5} {
    return 1e6
  }
  return $value
}

# Worst hold slack at an output port of the paths that start at each register, by name: a hold cell
# cannot mend those, while the hold cells that follow mend paths to registers
proc port_hold_by_register {} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 10000 \
                  -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set register [string map {\\ ""} [file dirname $start]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $register] || $slack < [dict get $slacks $register]} {
      dict set slacks $register $slack
    }
  }
  return $slacks
}

# Worst hold and setup slack at the registers' data pins, hold at the ports of the paths out of
# them, and the worst hold at a data pin whose path starts at a slice
proc gate_slacks {registers} {
  set hold_in 1e6
  set setup_in 1e6
  set hold_out 1e6
  set boundary_in 1e6
  set port_hold [port_hold_by_register]
  foreach inst $registers {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $port_hold $name]} {
      set hold_out [expr {min($hold_out, [dict get $port_hold $name])}]
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] || [$mterm getName] eq "CLK"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[$mterm getName]"]
      set hold [pin_slack $pin min]
      set hold_in [expr {min($hold_in, $hold)}]
      set setup_in [expr {min($setup_in, [pin_slack $pin max])}]
      if {$hold < $::hold_target + $::boundary_margin} {
        set path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
        if {[llength $path] && [crosses_slice [get_full_name [get_property [lindex $path 0] startpoint]]]} {
          set boundary_in [expr {min($boundary_in, $hold)}]
        }
      }
    }
  }
  return [list $hold_in $setup_in $hold_out $boundary_in]
}

# What keeps a gate's registers where they are, if a feed buffer of delay_ss (ps at SS) went:
# port registers among them that would take a core clock's port skew over its budget
# (flow/port_skew.tcl), or any of them that would fall below the floor that trim_registers raises
# registers to (the top's mean less trim_margin). A gate feed drives many port registers at once,
# so one buffer less can take all of them outside the port skew budget. Returns "" when nothing
# keeps them.
proc gate_trim_guard {registers delay_ss} {
  set moved [dict create]
  set earliest 1e6
  foreach inst $registers {
    set name [$inst getName]
    if {[is_port_register $name]} {
      dict set moved $name [expr {-$delay_ss}]
    }
    set earliest [expr {min($earliest, [trim_arrival [get_pins $name/CLK] max])}]
  }
  port_skew_refresh
  set kept [port_skew_guard $moved]
  if {$kept ne ""} {
    return "[dict size $moved] port registers: $kept"
  }
  set pins [trim_core_registers]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [trim_arrival $pin max]}]
  }
  set floor [expr {$sum / [llength $pins] - $::trim_margin}]
  if {$earliest - $delay_ss < $floor} {
    return [format "its earliest register at %.1f ps would fall below the floor of %.1f ps" \
      [expr {$earliest - $delay_ss}] $floor]
  }
  return ""
}

proc trim_gates {} {
  set removed 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set registers [gate_registers $gate]
    if {![llength $registers]} {
      continue
    }
    for {set step 0} {$step < $::gate_trim_max} {incr step} {
      lassign [gate_slacks $registers] hold_in setup_in hold_out boundary_in
      set need [expr {$::hold_target + $::boundary_margin - $boundary_in}]
      if {$need <= 0} {
        break
      }
      set buffers [gate_feed_buffers $gate]
      if {![llength $buffers]} {
        break
      }
      set buffer [lindex $buffers 0]
      set name [$buffer getName]
      set delay_ss [expr {[trim_arrival [get_pins $name/Y] max] - [trim_arrival [get_pins $name/A] max]}]
      set delay_ff [expr {[trim_arrival [get_pins $name/Y] min] - [trim_arrival [get_pins $name/A] min]}]
      set guard [gate_trim_guard $registers $delay_ss]
      if {$guard ne ""} {
        puts [format "Clock trim: gate %s keeps %s (%.1f / %.1f ps): hold %.1f ps short at the slice's edge, but %s" \
          [$gate getName] $name $delay_ss $delay_ff $need $guard]
        break
      }
      if {$delay_ff > $need + $::trim_tolerance || $setup_in - $delay_ss < $::gate_trim_reserve
          || $hold_out - $delay_ff < $::hold_target} {
        puts [format "Clock trim: gate %s keeps %s (%.1f / %.1f ps): hold %.1f ps short at the slice's edge, setup in %.1f ps, hold out %.1f ps" \
          [$gate getName] $name $delay_ss $delay_ff $need $setup_in $hold_out]
        break
      }
      puts [format "Clock trim: gate %s, %d registers, hold %.1f ps short at the slice's edge; %s out (%.1f / %.1f ps)" \
        [$gate getName] [llength $registers] $need $name $delay_ss $delay_ff]
      bypass_buffer $buffer
      incr removed
    }
  }
  puts "Clock trim: $removed delay buffers out ahead of top clock gates"
  return $removed
}
set gate_trim_reserve 25.0
set gate_trim_max 4

# cfg_enable's register is clocked early on purpose (flow/top_balance.tcl, early_clock_registers)
set trim_exempt {u_config_cross.cfg_enable*}
set trim_cells {}

# Buffers left without a load
# trim_late_registers can take every register off a tree buffer, whose net then holds its driver
# alone; the router stops on such a pin (DRT-0222, "not visited by any guide", on a trial of this
# trim). Such a buffer and its net go, and so on upward while that leaves another one alone.
proc trim_dangling {} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
        continue
      }
      set name [$inst getName]
      puts "Clock trim: $name drives nothing and goes"
      set ::trim_cells [lsearch -all -inline -not -exact $::trim_cells $name]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
  puts "Clock trim: $removed buffers without a load out"
}

# Registers of the top on shift phase 0, in test
proc trim_phase_registers {} {
  set pins {}
  foreach pin [all_registers -clock shift_ph0 -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend pins $pin
  }
  if {![llength $pins]} {
    fail "clock trim: no registers of the top on shift_ph0"
  }
  return $pins
}

# Clock slew at a register's pin
# A register's clock pin on a long branch of a tree net reads a slew that the trim ECO's flavor swap
# on the net's driver cannot mend (cfg_enable's register, clocked early from the input of slice 7's
# north tap, flow/top_balance.tcl, is one). A register whose clock pin reads more than
# clock_pin_slew_target (ps, at TT, as sign-off reads it) takes a buffer of its own (clock_slew_N)
# beside the net's load nearest to it, which drives its pin alone.
set clock_pin_slew_target 55.0
# The buffer takes the branch's wire delay off the register's clock, and an earlier clock costs the
# paths out of the register hold and, through the hold cells that they then take, setup. Delay
# buffers ahead of the new buffer keep the register's arrival at SS within clock_slew_keep of the
# old one.
set clock_slew_keep 10.0
set clock_slew_max_delays 10

proc trim_corner_slew {pin corner} {
  array set keys [list -corner $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf $scenes max 0 3]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

proc trim_slow_clock_pins {} {
  set count 0
  set slow {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [trim_corner_slew $pin TT]
    if {$slew > $::clock_pin_slew_target} {
      lappend slow [list $pin $iterm $slew]
    }
  }
  foreach entry $slow {
    lassign $entry pin iterm slew
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set nearest ""
    set distance 1e18
    foreach other [$net getITerms] {
      if {$other eq $iterm || [$other isOutputSignal]} {
        continue
      }
      lassign [$other getAvgXY] found ox oy
      if {!$found} {
        continue
      }
      set d [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest [list $ox $oy]
      }
    }
    if {$nearest eq ""} {
      set driver [trim_driver $net]
      lassign [$driver getAvgXY] found ox oy
      set nearest [list $ox $oy]
    }
    set before [trim_arrival $pin max]
    set cell_name clock_slew_$count
    insert_buffer -net [get_nets [$net getName]] -load_pins [list $pin] -buffer_cell $::trim_buffer \
      -location [list [um [lindex $nearest 0]] [um [lindex $nearest 1]]] -buffer_name $cell_name \
      -net_name ${cell_name}_net
    set driver [trim_driver [$iterm getNet]]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $::trim_buffer} {
      fail "clock slew: no new buffer drives [get_full_name $pin]"
    }
    set buffer [$driver getInst]
    lappend ::trim_cells [$buffer getName]
    # The register keeps its arrival: delay buffers go ahead of the new buffer while the arrival
    # lies more than clock_slew_keep before the old one at SS
    set delays 0
    set head $buffer
    while {[trim_arrival $pin max] < $before - $::clock_slew_keep && $delays < $::clock_slew_max_delays} {
      set delay_name ${cell_name}_delay$delays
      set head_input [get_pins "[$head getName]/A"]
      insert_buffer -net [get_nets [[[$head findITerm A] getNet] getName]] -load_pins [list $head_input] \
        -buffer_cell $::trim_buffer -location [list [um [lindex $nearest 0]] [um [lindex $nearest 1]]] \
        -buffer_name $delay_name -net_name ${delay_name}_net
      set head_driver [trim_driver [[$head findITerm A] getNet]]
      if {$head_driver eq "" || [[[$head_driver getInst] getMaster] getName] ne $::trim_buffer} {
        fail "clock slew: no delay buffer drives [$head getName]"
      }
      set head [$head_driver getInst]
      lappend ::trim_cells [$head getName]
      incr delays
    }
    incr count
    puts [format "Clock slew: %s read %.1f ps at TT; %s drives it from %.1f um away, beside the net's nearest load, behind %d delay buffers (arrival %.1f to %.1f ps SS, new wire not counted)" \
      [get_full_name $pin] $slew [$buffer getName] [um $distance] $delays $before [trim_arrival $pin max]]
  }
  puts "Clock slew: $count register clock pins over $::clock_pin_slew_target ps at TT take a buffer"
}

# Clock slew at a slice's pin
# A slice's clock mux drives the slice's clock pin, whose model lumps the slice's clock input load,
# over a net that reads above the slew limit of 60 ps at TT with the mux in its slowest flavor. A mux
# whose slice pin reads more than clock_pin_slew_target at TT takes the next faster flavor of the
# same footprint, while the pin's slew falls. This is done here, before the slices are balanced and
# before the hold cells go in, so that the balance and the hold ECO (with its margin at a slice's
# edge) see the slice's clock as it will be signed off; a later swap would bring the slice's outputs
# earlier against the top's registers with no hold cell to answer it.
proc trim_faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base flavor]} {
    return ""
  }
  set index [expr {[lsearch {R L SL} $flavor] + 1}]
  if {$index > 2} {
    return ""
  }
  set other [[ord::get_db] findMaster $base[lindex {R L SL} $index]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]
      || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

proc trim_slice_clock_slew {} {
  set swaps 0
  set left 0
  dict for {index pin} [trim_slice_pins] {
    set mux [trim_slice_mux $index]
    set slew [trim_corner_slew $pin TT]
    set first $slew
    set first_master [[$mux getMaster] getName]
    while {$slew > $::clock_pin_slew_target} {
      set faster [trim_faster_master [$mux getMaster]]
      if {$faster eq ""} {
        break
      }
      set master [$mux getMaster]
      $mux swapMaster $faster
      set after [trim_corner_slew $pin TT]
      if {$after >= $slew - 0.2} {
        $mux swapMaster $master
        break
      }
      set slew $after
      incr swaps
    }
    if {$slew != $first} {
      puts [format "Clock slew: slice %s clock pin %.1f to %.1f ps at TT (%s %s to %s)" $index $first $slew \
        [$mux getName] $first_master [[$mux getMaster] getName]]
    }
    if {$slew > $::clock_pin_slew_target} {
      puts [format "Clock slew: slice %s clock pin left at %.1f ps at TT" $index $slew]
      incr left
    }
  }
  puts "Clock slew: $swaps slice clock mux swaps, $left slice clock pins over $::clock_pin_slew_target ps at TT"
}

proc clock_trim {} {
  trim_slow_clock_pins
  trim_slice_clock_slew
  set_case_analysis 0 [get_ports test_mode]
  find_port_registers
  trim_slices
  trim_late_trees
  trim_registers
  trim_late_registers
  trim_port_registers
  trim_slice_lag func [dict keys [trim_slice_pins]] A1 [trim_core_registers]
  trim_gates
  port_skew_refresh
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
  trim_phase_slices
  set count [dict size [trim_slice_pins]]
  set phase0 {}
  foreach index [dict keys [trim_slice_pins]] {
    if {($index + 8 - $count) % 4 == 0} {
      lappend phase0 $index
    }
  }
  trim_slice_lag "test, phase 0" $phase0 B1 [trim_phase_registers]
  unset_case_analysis [get_ports test_mode]
  trim_dangling
}
