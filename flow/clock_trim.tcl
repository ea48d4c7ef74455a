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
#   (flow/top_balance.tcl), is left as it is.
# Every change is by name and query; nothing is routed here. The caller releases the clock network
# before and holds it again after.

set trim_tolerance 3.0
set trim_margin 55.0
set trim_buffer BUFx4f_ASAP7_75t_L
set trim_max_per_register 3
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

# The delay buffer nearest the mux's core input, if it drives that input alone
proc trim_candidate {mux} {
  set driver [trim_driver [[$mux findITerm A1] getNet]]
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

# cfg_enable's register is clocked early on purpose (flow/top_balance.tcl, early_clock_registers)
set trim_exempt {u_config_cross.cfg_enable*}
set trim_cells {}

proc clock_trim {} {
  set_case_analysis 0 [get_ports test_mode]
  trim_slices
  trim_registers
  unset_case_analysis [get_ports test_mode]
}
