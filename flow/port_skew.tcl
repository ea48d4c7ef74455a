# Port registers of the core clocks and their clock spread, for the stages that move clocks on the
# routed top (flow/clock_trim.tcl, flow/useful_skew.tcl, flow/top_trim_eco.tcl)
# Sign-off holds the registers on port paths within 5% of the period (45.45 ps) of their mean clock
# arrival, at every corner. The spread is widest at SS (release run 11: 63.6 ps at SS, 49.9 ps at
# TT), so a change that moves port registers is judged at SS against a budget of that limit less
# port_skew_room (33.45 ps for clk), which leaves room for the routing after the change; apb_clk's
# budget follows from its own period. On release run 12 the trim ECO read 38.7 ps at SS and sign-off
# 44.95 ps at SS and 45.31 ps at TT, so the room is 12 ps. A change is kept while each core clock's
# spread stays within the budget, or, where it was over already, does not grow.
# A port register is a register of the top (no slice, SRAM or clock gate) on a path from a data
# input port or to a data output port; the clock ports, scan_en and test_mode, held by case analysis
# in func, are left out.
set port_skew_room 12.0
set port_skew_clocks {clk apb_clk}
set port_skew_control {clk apb_clk scan_clk scan_en test_mode}
set port_skew_pins [dict create]
set port_skew_clock_of [dict create]
# Clock arrival of each port register at SS in func, by instance: read with test_mode held at 0 (the
# stages time every mode at once, where a register's arrival is the latest of the clocks through its
# mux) and moved by each kept change's own shift
set port_skew_arrivals [dict create]

proc port_skew_budget {clock} {
  return [expr {0.05 * [get_property [get_clocks $clock] period] - $::port_skew_room}]
}

proc port_skew_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Reads the arrivals again; the caller holds test_mode at 0
proc port_skew_refresh {} {
  dict for {clock entries} $::port_skew_pins {
    foreach entry $entries {
      lassign $entry name pin
      dict set ::port_skew_arrivals $name [port_skew_arrival $pin]
    }
  }
}

# Moves the recorded arrival of registers by a kept change (instance -> shift in ps)
proc port_skew_move {moved} {
  dict for {name shift} $moved {
    if {[dict exists $::port_skew_arrivals $name]} {
      dict set ::port_skew_arrivals $name [expr {[dict get $::port_skew_arrivals $name] + $shift}]
    }
  }
}

# Finds the port registers of each core clock: fills port_skew_pins (clock -> {instance pin} pairs),
# port_skew_clock_of (instance -> clock) and their arrivals; the caller holds test_mode at 0
proc find_port_registers {} {
  set ::port_skew_pins [dict create]
  set ::port_skew_clock_of [dict create]
  set registers [dict create]
  foreach clock $::port_skew_clocks {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      dict set registers [$inst getName] [list $clock $pin]
    }
  }
  set pins {}
  foreach port [all_inputs] {
    if {[lsearch -exact $::port_skew_control [get_full_name $port]] < 0} {
      lappend pins {*}[get_fanout -from $port -endpoints_only -flat]
    }
  }
  foreach port [all_outputs] {
    lappend pins {*}[get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {![dict exists $registers $name] || [dict exists $::port_skew_clock_of $name]} {
      continue
    }
    lassign [dict get $registers $name] clock clock_pin
    dict set ::port_skew_clock_of $name $clock
    dict lappend ::port_skew_pins $clock [list $name $clock_pin]
  }
  port_skew_refresh
  foreach clock $::port_skew_clocks {
    if {![dict exists $::port_skew_pins $clock]} {
      fail "port skew: no port register of $clock found"
    }
    lassign [port_skew $clock] spread mean
    puts [format "Port registers of %s: %d, mean clock arrival %.1f ps SS, spread %.1f ps of the mean (budget %.1f ps)" \
      $clock [llength [dict get $::port_skew_pins $clock]] $mean $spread [port_skew_budget $clock]]
  }
}

# Largest distance of a clock's port registers from their mean arrival at SS in func, and that mean,
# with the registers named in moved (instance -> shift in ps) moved by their shift
proc port_skew {clock {moved {}}} {
  set arrivals {}
  foreach entry [dict get $::port_skew_pins $clock] {
    lassign $entry name pin
    set arrival [dict get $::port_skew_arrivals $name]
    if {[dict exists $moved $name]} {
      set arrival [expr {$arrival + [dict get $moved $name]}]
    }
    lappend arrivals $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread 0.0
  foreach arrival $arrivals {
    set spread [expr {max($spread, abs($arrival - $mean))}]
  }
  return [list $spread $mean]
}

proc is_port_register {name} {
  return [dict exists $::port_skew_clock_of $name]
}

# Whether moving registers (instance -> shift in ps) keeps each core clock's spread within the
# budget, or no wider than it was: "" when it does, else the reason
proc port_skew_guard {moved} {
  if {![dict size $moved]} {
    return ""
  }
  foreach clock $::port_skew_clocks {
    lassign [port_skew $clock] was
    lassign [port_skew $clock $moved] now
    set budget [port_skew_budget $clock]
    if {$now > max($budget, $was) + 0.05} {
      return [format "port skew of %s %.1f to %.1f ps (budget %.1f)" $clock $was $now $budget]
    }
  }
  return ""
}
