# Top clock balance, after the trunks and local trees
# The trunks reach every slice mux at one latency by construction. Here the top's own domains are
# brought to the slices' registers: a shared delay behind each top mux stands for the slices' own
# insertion, small delays even out clock gates and leaves inside a domain, and the scan enable
# registers are clocked as late as the registers of their phase.
source [file join [file dirname [info script]] setup.tcl]

define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
  foreach file [concat [library_files $corner] [macro_libraries $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/local.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Clocks for the balance alone
# Each phase is defined at its driver as a clock of its own, so that an arrival is the latency from
# the phase counter's output. Each mux selects the core clock in func and its phase in test, and
# test_mode is held accordingly, so every mux output carries one clock.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
for {set phase 0} {$phase < 4} {incr phase} {
  create_clock -name shift_ph$phase -period 5000 [get_pins u_phase.u_phase$phase/Y]
}
set_propagated_clock [all_clocks]
# The clock ports are driven as the constraints and sign-off drive them, which slows the first
# stages behind each port by its slew
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk apb_clk scan_clk}]
estimate_parasitics -placement

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set slice_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set slice_insts $index $inst
  }
}

proc pin_arrival {pin kind} {
  return [get_property $pin arrival_${kind}_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc select_mode {mode} {
  catch {unset_case_analysis [get_ports test_mode]}
  set_case_analysis [expr {$mode eq "test" ? 1 : 0}] [get_ports test_mode]
}

proc slice_clock_pin {index} {
  return [get_pins "[[dict get $::slice_insts $index] getName]/clk"]
}

proc mux_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no clock mux $name"
  }
  return $inst
}

proc mux_pin {inst pin} {
  return [get_pins "[$inst getName]/$pin"]
}

# Registers behind a mux, through tree buffers, inverters and clock gates. Another clock mux ends
# the walk: the slices' muxes and the west and APB muxes hang on the core trunk, and their registers
# belong to their own domains.
proc domain_registers {mux} {
  set pins {}
  set pending [list [[$mux findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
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
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      if {$inst ne $mux && [regexp {u_clock[^.]*\.u_mux$} [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc domain_arrival {mux kind} {
  set values {}
  foreach pin [dict get $::domain_pins [$mux getName]] {
    lappend values [pin_arrival $pin $kind]
  }
  return [mean $values]
}

# Delay buffers
# Each request asks for a pin to arrive later by an amount, measured at a probe behind it. Buffers go
# in ahead of the pin in rounds: the count comes from the delay per buffer seen so far, and the
# timer is asked once a round for every request together.
set delay_buffer BUFx4f_ASAP7_75t_L
set delay_count 0

proc insert_delay {target count} {
  for {set k 0} {$k < $count} {incr k} {
    set iterm [sta::sta_to_db_pin $target]
    lassign [inst_centre [$iterm getInst]] x y
    set x [expr {max([dbu 1.0], $x - [dbu [expr {0.5 * ($k + 1)}]])}]
    set name clock_delay_$::delay_count
    incr ::delay_count
    insert_buffer -net [get_nets -of_objects $target] -load_pins [list $target] \
      -buffer_cell $::delay_buffer -location [list [um $x] [um $y]] -buffer_name $name \
      -net_name ${name}_net
  }
}

proc add_delays {title requests} {
  set state {}
  foreach request $requests {
    lassign $request target amount probe
    set existing [llength [delay_chain $target]]
    lappend state [list $target $amount $probe [pin_arrival $probe max] 0.0 $existing 18.0 0.0 $existing]
  }
  # The count of each round is rounded down from the delay per buffer, which is taken from the last
  # round's buffers alone: the first buffer ahead of a pin adds less than the later ones, since it
  # also takes the pin's load off the net before it, and an estimate from it alone asked for too
  # many (run top_route_3: 145 ps for 44 asked). Rounds stop within the tolerance.
  for {set round 0} {$round < 10} {incr round} {
    set pending 0
    foreach entry $state {
      lassign $entry target amount probe start added existing per_buffer
      if {$added < $amount - $::balance_tolerance / 2} {
        insert_delay $target [expr {max(1, int(($amount - $added) / $per_buffer))}]
        incr pending
      }
    }
    if {!$pending} {
      break
    }
    estimate_parasitics -placement
    set next {}
    foreach entry $state {
      lassign $entry target amount probe start added existing per_buffer last_added last_buffers
      set now [expr {[pin_arrival $probe max] - $start}]
      set buffers [llength [delay_chain $target]]
      if {$buffers > $last_buffers} {
        set step [expr {($now - $last_added) / ($buffers - $last_buffers)}]
        set per_buffer [expr {min(25.0, max(12.0, $step))}]
      }
      lappend next [list $target $amount $probe $start $now $existing $per_buffer $now $buffers]
    }
    set state $next
  }
  foreach entry $state {
    lassign $entry target amount probe start added existing
    puts [format "%s: %s %.1f ps later by %d buffers (asked %.1f)" $title [get_full_name $target] \
      $added [expr {[llength [delay_chain $target]] - $existing}] $amount]
  }
}

# Delay buffers already ahead of a pin
proc delay_chain {target} {
  set chain {}
  set iterm [sta::sta_to_db_pin $target]
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
}

# Pins that must arrive together are brought up to the latest of them
proc equalize {title pins} {
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [pin_arrival $pin max])}]
  }
  set requests {}
  foreach pin $pins {
    set gap [expr {$latest - [pin_arrival $pin max]}]
    if {$gap > $::balance_tolerance} {
      lappend requests [list $pin $gap $pin]
    }
  }
  add_delays $title $requests
}

proc arrival_report {title} {
  puts "Clock arrivals, $title (FF / SS, ps)"
  foreach mode {func test} {
    select_mode $mode
    dict for {index slice} $::slice_insts {
      set pin [slice_clock_pin $index]
      puts [format "  %s slice %d clock pin: %.1f / %.1f" $mode $index [pin_arrival $pin min] [pin_arrival $pin max]]
    }
    foreach mux $::top_muxes {
      if {$mode eq "func" && [$mux getName] eq $::apb_mux} {
        continue
      }
      puts [format "  %s %s registers %d: %.1f / %.1f" $mode [$mux getName] \
        [llength [dict get $::domain_pins [$mux getName]]] [domain_arrival $mux min] [domain_arrival $mux max]]
    }
  }
}

# Slice insertion: the mean register clock arrival behind the slice's clock pin at each corner,
# measured like its timing models (one corner a session, no driving cell on the clock port). The
# figure of the slice's own report counts its port driver, 59 ps at SS, which the top doesn't have.
set slice_latency [dict create]
foreach corner {SS FF} {
  set path $project_root/build/zfe_slice/zfe_slice_$corner.latency
  if {![file exists $path]} {
    fail "no slice insertion figure at $corner ($path)"
  }
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^register_latency_ps\s+(\S+)} $line -> value]} {
      dict set slice_latency $corner $value
    }
  }
  close $handle
  if {![dict exists $slice_latency $corner]} {
    fail "no register latency in $path"
  }
}
set slice_insertion [dict get $slice_latency SS]
set slice_insertion_fast [dict get $slice_latency FF]
puts "Slice insertion delay: $slice_insertion ps at SS, $slice_insertion_fast ps at FF"

# The top's paths to its registers carry more wire than a slice's, so they shrink less from SS to
# FF: a top balanced to the slices at SS alone came about 50 ps late at FF (run top_route_3). A
# domain's gap is therefore split between the corners: delay d at SS adds about rho x d at FF,
# with rho the FF/SS delay ratio of the delay buffers, and d = (gap SS + gap FF) / (1 + rho)
# leaves the two corners equally far off, in opposite directions.
set delay_ratio 0.6

# Routing moves the sides apart, since the placement estimate here overstates the load of some long
# clock nets: from this estimate to the extracted top of run top_route_4 (func, clock ports driven as
# signed off), the slices' clock pins came 73 ps sooner at SS and 42 ps at FF, where the trunk to
# them read 8 fF a segment against 13 fF estimated; the east region's registers came 33 and 10 ps
# sooner on their mean, the west region's 118 and 69 ps, and in test the APB registers 66 ps and
# the east region's 5 ps sooner at FF, where the slices' came 46 ps sooner. Each domain is therefore
# balanced before (positive) or after (negative) the slices' registers as estimated here, by the
# difference, at SS and at FF.
#
# With one core trunk for the core's registers and the slices (flow/top_cts.tcl) the offsets were
# measured again on run top_route_7, from its balance estimate to its extracted top, each domain's
# mean register arrival against the slices' registers (pins plus insertion), at SS / FF: in func
# the core's registers came 3 / 9 ps later and the west region's 33 / 7 ps sooner; in test the
# core's 41 / 45 ps later, the west region's 55 / 23 ps sooner and the APB's 17 / 31 ps later.
# (Before, with a clock trunk of the slices' own beside the core trunk, the slices' pins came
# 73 / 42 ps sooner against 33 / 10 ps for the east region, run top_route_4.)
set routed_offset [dict create \
  {func u_clock_east.u_mux} {3.0 9.0} \
  {test u_clock_east.u_mux} {41.0 45.0} \
  {func u_clock_west.u_mux} {-33.0 -7.0} \
  {test u_clock_west.u_mux} {-55.0 -23.0} \
  {test u_clock_apb.u_mux} {17.0 31.0}]
proc combined_gap {gap_slow gap_fast} {
  return [expr {($gap_slow + $gap_fast) / (1.0 + $::delay_ratio)}]
}

set balance_tolerance 10.0
set apb_mux u_clock_apb.u_mux
set top_muxes [list [mux_inst u_clock_east.u_mux] [mux_inst u_clock_west.u_mux] [mux_inst $apb_mux]]
set domain_pins [dict create]
foreach mux $top_muxes {
  dict set domain_pins [$mux getName] [domain_registers $mux]
}
set slice_muxes [dict create]
dict for {index slice} $slice_insts {
  dict set slice_muxes $index [mux_inst "g_slice\\\[$index\\\].u_clock.u_mux"]
}

arrival_report "after the tree builder"

# Branches of the top's own trees
# The local trees differ in depth: the east region's is the deepest, the south band's the shallowest.
# First every leaf that drives ungated registers alone is brought up to the latest of their means;
# then the clock gates and those leaves are brought up to the latest of the gates' and the ungated
# registers' means. Waiting for the latest delays every register of the top and, through the domain
# balance, the slices too; with the median as target (run top_route_3) the later half stayed late
# and the top's registers spread over 160 ps at SS.
set leaf_quantile 1.0

proc nearest_gate {pin mux} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      fail "no driver on the clock path of [get_full_name $pin]"
    }
    set inst [$driver getInst]
    if {$inst eq $mux} {
      return ""
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      fail "no clock input on [$inst getName]"
    }
  }
}

proc leaf_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  fail "no driver on the clock of [get_full_name $pin]"
}

# A leaf that drives register clock pins alone, so that delay ahead of it moves nothing else
proc pure_leaf {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [[$iterm getInst] getMaster]
    if {![$load isSequential] || [$load isBlock] || [string match ICG* [$load getName]]} {
      return 0
    }
  }
  return 1
}

# The tap or gate feed that a register's clock comes through: the nearest cell named so on its path
proc tap_of {pin mux} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {$inst eq $mux} {
      return ""
    }
    if {[regexp {^clock_(core_tap|gate_feed|west_start|apb_start)} [$inst getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Taps and gate feeds: each is brought up to the tap_quantile of their registers' means (the latest)
# by delay at its input, so that all the registers below a tap move together
proc compare_means {means a b} {
  return [expr {[dict get $means $a] < [dict get $means $b] ? -1 : 1}]
}

proc balance_taps {mux} {
  set taps [dict create]
  foreach pin [dict get $::domain_pins [$mux getName]] {
    set tap [tap_of $pin $mux]
    if {$tap ne ""} {
      dict lappend taps [$tap getName] $pin
    }
  }
  if {[dict size $taps] < 2} {
    return
  }
  set means [dict create]
  dict for {name pins} $taps {
    dict set means $name [mean [lmap pin $pins {pin_arrival $pin max}]]
  }
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {int($::tap_quantile * ([llength $sorted] - 1))}]]
  foreach name [lsort -command [list compare_means $means] [dict keys $means]] {
    puts [format "  %s %d registers, mean %.1f ps" $name [llength [dict get $taps $name]] [dict get $means $name]]
  }
  puts [format "%s: %d taps and gate feeds, %.1f to %.1f ps, target %.1f ps" [$mux getName] \
    [dict size $taps] [lindex $sorted 0] [lindex $sorted end] $target]
  set requests {}
  dict for {name pins} $taps {
    set gap [expr {$target - [dict get $means $name]}]
    if {$gap > $::balance_tolerance} {
      lappend requests [list [get_pins "$name/A"] $gap [lindex $pins 0]]
    }
  }
  add_delays "[$mux getName] tap" $requests
}
set tap_quantile 1.0

proc balance_branches {mux} {
  balance_taps $mux
  set gates [dict create]
  set ungated {}
  foreach pin [dict get $::domain_pins [$mux getName]] {
    set gate [nearest_gate $pin $mux]
    if {$gate eq ""} {
      lappend ungated $pin
    } else {
      dict lappend gates [$gate getName] $pin
    }
  }
  if {![llength $ungated]} {
    return
  }

  set leaves [dict create]
  foreach pin $ungated {
    set leaf [leaf_of $pin]
    if {[pure_leaf $leaf]} {
      dict lappend leaves [$leaf getName] $pin
    }
  }
  set means [dict create]
  dict for {name pins} $leaves {
    dict set means $name [mean [lmap pin $pins {pin_arrival $pin max}]]
  }
  set requests {}
  if {[dict size $means]} {
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int($::leaf_quantile * ([llength $sorted] - 1))}]]
    dict for {name pins} $leaves {
      set gap [expr {$target - [dict get $means $name]}]
      if {$gap > $::balance_tolerance} {
        lappend requests [list [get_pins "$name/A"] $gap [lindex $pins 0]]
      }
    }
    puts [format "%s: %d ungated leaves, %.1f to %.1f ps, target %.1f ps" [$mux getName] \
      [dict size $leaves] [lindex $sorted 0] [lindex $sorted end] $target]
  }
  add_delays "[$mux getName] leaf" $requests

  # Clock gates and the ungated leaves are brought up to the latest of their means: a gate that
  # comes late can't be made earlier here, and the registers of one domain should meet within it
  # (run top_route_3: the west archive's ungated valid register came 80 ps before its gated data)
  set ungated_mean [mean [lmap pin $ungated {pin_arrival $pin max}]]
  set target $ungated_mean
  dict for {name pins} $gates {
    set target [expr {max($target, [mean [lmap pin $pins {pin_arrival $pin max}]])}]
  }
  set requests {}
  dict for {name pins} $gates {
    set gap [expr {$target - [mean [lmap pin $pins {pin_arrival $pin max}]]}]
    if {$gap > $::balance_tolerance} {
      lappend requests [list [get_pins "$name/CLK"] $gap [lindex $pins 0]]
    }
  }
  dict for {name pins} $leaves {
    set gap [expr {$target - [mean [lmap pin $pins {pin_arrival $pin max}]]}]
    if {$gap > $::balance_tolerance} {
      lappend requests [list [get_pins "$name/A"] $gap [lindex $pins 0]]
    }
  }
  puts [format "%s: %d clock gates, ungated mean %.1f ps, target %.1f ps" [$mux getName] \
    [dict size $gates] $ungated_mean $target]
  add_delays "[$mux getName] gate or leaf" $requests
}

# Mean slice register arrival: the slices' clock pins plus their insertion, at SS (max) or FF (min)
proc slice_target {mode {kind max}} {
  set values {}
  dict for {index slice} $::slice_insts {
    lappend values [pin_arrival [slice_clock_pin $index] $kind]
  }
  set insertion [expr {$kind eq "max" ? $::slice_insertion : $::slice_insertion_fast}]
  return [expr {[mean $values] + $insertion}]
}

# Gap of a domain to the slices' registers, both corners counted
proc domain_gap {mode mux} {
  lassign [dict get $::routed_offset [list $mode [$mux getName]]] offset_slow offset_fast
  set slow [expr {[slice_target $mode max] - $offset_slow - [domain_arrival $mux max]}]
  set fast [expr {[slice_target $mode min] - $offset_fast - [domain_arrival $mux min]}]
  set gap [combined_gap $slow $fast]
  puts [format "%s %s: gap to the slices' registers %.1f ps at SS, %.1f ps at FF, taken as %.1f ps" \
    $mode [$mux getName] $slow $fast $gap]
  return $gap
}

# The slices and the top's domains meet at the mux inputs, the core clock on A1 and the phase on B1.
# If a domain's registers come after the slices', every slice input moves later; then each domain
# that comes early moves later at its own mux input, one domain at a time, since in test the APB's
# phase input hangs on the core trunk and moves with the core's. In func the slices hang on the
# core trunk too, so the core domain moves later below the trunk instead: at the input of each
# branch that leaves it for the core's registers (the branch buffer at each second split, which
# feeds two slices' stretches, and the east run).
set core_mux u_clock_east.u_mux

proc core_branch_inputs {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[regexp {^clock_core_(branch\d+|east_1)$} [$inst getName]]} {
      lappend pins [get_pins "[$inst getName]/A"]
    }
  }
  if {![llength $pins]} {
    fail "no branch of the core trunk found"
  }
  return $pins
}

proc balance_domains {mode muxes slice_pins input} {
  set lag 0.0
  foreach mux $muxes {
    set gap [domain_gap $mode $mux]
    set lag [expr {max($lag, -$gap)}]
  }
  if {$lag > $::balance_tolerance} {
    add_delays "$mode, slices after the top's registers" [lmap pin $slice_pins {list $pin $lag $pin}]
  }
  foreach mux $muxes {
    set gap [domain_gap $mode $mux]
    if {$gap <= $::balance_tolerance} {
      continue
    }
    if {$mode eq "func" && [$mux getName] eq $::core_mux} {
      add_delays "$mode, [$mux getName] below the trunk" [lmap pin [core_branch_inputs] {list $pin $gap $pin}]
    } else {
      add_delays "$mode, [$mux getName]" \
        [list [list [mux_pin $mux $input] $gap [lindex [dict get $::domain_pins [$mux getName]] 0]]]
    }
  }
}

set slice_core_inputs {}
set slice_phase_inputs {}
dict for {index mux} $slice_muxes {
  lappend slice_core_inputs [mux_pin $mux A1]
  lappend slice_phase_inputs [mux_pin $mux B1]
}

# The scan enable retiming registers sit on the phase trees' roots, and their loads are the
# registers of their phase, so each is clocked as late as those.
proc balance_enables {} {
  set requests {}
  for {set phase 0} {$phase < 4} {incr phase} {
    set slow {}
    set fast {}
    dict for {index slice} $::slice_insts {
      if {($index + 8 - [dict size $::slice_insts]) % 4 == $phase} {
        lappend slow [pin_arrival [slice_clock_pin $index] max]
        lappend fast [pin_arrival [slice_clock_pin $index] min]
      }
    }
    set pin [get_pins u_phase.enable_ph${phase}*/CLK]
    if {[llength $pin] != 1} {
      fail "no single scan enable register on phase $phase"
    }
    set gap [combined_gap [expr {[mean $slow] + $::slice_insertion - [pin_arrival $pin max]}] \
      [expr {[mean $fast] + $::slice_insertion_fast - [pin_arrival $pin min]}]]
    if {$gap > $::balance_tolerance} {
      lappend requests [list $pin $gap $pin]
    }
  }
  add_delays "scan enable registers" $requests
}

# Shared delay behind each top mux: the part of the gap to the slices' registers that func and test
# have in common goes after the mux, on the domain's start buffer
set start_buffers [dict create u_clock_east.u_mux clock_core_start u_clock_west.u_mux clock_west_start \
  u_clock_apb.u_mux clock_apb_start]

# The core trunk carries the slices' clock in func, so a delay behind the core mux would move them
# with the core's registers: the core domain takes no shared delay (balance_domains closes its gaps).
proc shared_delays {} {
  set requests {}
  foreach mux $::top_muxes {
    if {[$mux getName] eq $::core_mux} {
      continue
    }
    set gaps {}
    foreach mode {func test} {
      if {$mode eq "func" && [$mux getName] eq $::apb_mux} {
        continue
      }
      select_mode $mode
      lappend gaps [domain_gap $mode $mux]
    }
    set shared [tcl::mathfunc::min {*}$gaps]
    puts [format "%s: gap to the slices' registers %s ps, shared %.1f ps" [$mux getName] \
      [join [lmap gap $gaps {format %.1f $gap}] " / "] $shared]
    if {$shared > $::balance_tolerance} {
      set start [dict get $::start_buffers [$mux getName]]
      lappend requests [list [get_pins $start/A] $shared [lindex [dict get $::domain_pins [$mux getName]] 0]]
    }
  }
  add_delays "shared" $requests
}

# Slice stretches against the east region: the core trunk to the stretches starts at its root
# buffer, which takes the delay that their shallow local trees lack against the east region's
set row_end [[[dict get $slice_insts [expr {[dict size $slice_insts] - 1}]] getBBox] xMax]

proc stretch_delay {} {
  set east {}
  set stretches {}
  foreach pin [dict get $::domain_pins u_clock_east.u_mux] {
    lassign [inst_centre [[sta::sta_to_db_pin $pin] getInst]] x y
    if {$x > $::row_end} {
      lappend east [pin_arrival $pin max]
    } else {
      lappend stretches $pin
    }
  }
  set gap [expr {[mean $east] - [mean [lmap pin $stretches {pin_arrival $pin max}]]}]
  puts [format "Core clock: east region %d registers, slice stretches %d registers, %.1f ps apart" \
    [llength $east] [llength $stretches] $gap]
  if {$gap > $::balance_tolerance} {
    add_delays "slice stretches" [list [list [get_pins clock_core_root/A] $gap [lindex $stretches 0]]]
  }
}

# In test every phase is balanced to the same latency, since data crosses from each phase to the
# next a quarter period later.
select_mode func
stretch_delay
foreach mux $top_muxes {
  balance_branches $mux
}
equalize "core clock" $slice_core_inputs
select_mode test
equalize "phases" $slice_phase_inputs
shared_delays

select_mode func
balance_domains func [lrange $top_muxes 0 1] $slice_core_inputs A1
select_mode test
balance_domains test $top_muxes $slice_phase_inputs B1
balance_enables

catch {unset_case_analysis [get_ports test_mode]}

# Shared delay
# Each request above put its buffers ahead of its own pin, so branches that leave one driver often
# carry chains of equal length side by side (run top_route_6: 6 to 10 buffers on each of the 16
# branches behind the east run's last buffer). Delay below a branch point is not shared by the paths
# between the branches, and the 5% derate counts it against them; above it, CRPR gives it back.
# Wherever every branch of a trunk or tree buffer starts with delay buffers, the shortest chain's
# count moves up ahead of that buffer, which leaves each register's count of buffers as it was.
# Repeated until nothing moves. Dummy loads (clkload*) count as no branch.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Delay buffers that start at a load, in order, while each drives one load
proc delay_run {iterm} {
  set run {}
  while {1} {
    set inst [$iterm getInst]
    if {![string match clock_delay_* [$inst getName]]} {
      return $run
    }
    lappend run $inst
    set loads [net_loads [[$inst findITerm Y] getNet]]
    if {[llength $loads] != 1} {
      return $run
    }
    set iterm [lindex $loads 0]
  }
}

proc hoist_delays {} {
  set saved 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set drivers {}
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {[regexp {^(clock_|clkbuf)} $name] && ![string match clock_delay_* $name]
          && [string match BUF* [[$inst getMaster] getName]]} {
        lappend drivers $name
      }
    }
    # The moves of a pass are independent: every run is made of delay buffers below its own driver
    set plan {}
    foreach name $drivers {
      set inst [$::block findInst $name]
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
        continue
      }
      set runs {}
      foreach load [net_loads $net] {
        if {![string match clkload* [[$load getInst] getName]]} {
          lappend runs [delay_run $load]
        }
      }
      if {[llength $runs] < 2} {
        continue
      }
      set count [tcl::mathfunc::min {*}[lmap run $runs {llength $run}]]
      if {$count > 0} {
        lappend plan [list $name [$net getName] $runs $count]
      }
    }
    if {![llength $plan]} {
      break
    }
    # The edits go through the timer's netlist commands, and the estimate is made again before any
    # buffer goes in (editing the database directly, or inserting right after a removal, left the
    # parasitics estimate inconsistent, EST-0104)
    foreach entry $plan {
      lassign $entry name net_name runs count
      foreach run $runs {
        set cells [lrange $run 0 [expr {$count - 1}]]
        set after_name [[[[lindex $cells end] findITerm Y] getNet] getName]
        set load_pins [lmap load [net_loads [[[lindex $cells end] findITerm Y] getNet]] \
          {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
        set cell_names [lmap cell $cells {$cell getName}]
        set cell_nets [lmap cell $cells {[[$cell findITerm Y] getNet] getName}]
        foreach pin $load_pins {
          disconnect_pin [get_nets $after_name] $pin
          connect_pin [get_nets $net_name] $pin
        }
        foreach cell_name $cell_names {
          delete_instance [get_cells $cell_name]
        }
        foreach cell_net $cell_nets {
          delete_net [get_nets $cell_net]
        }
      }
    }
    estimate_parasitics -placement
    foreach entry $plan {
      lassign $entry name net_name runs count
      insert_delay [get_pins "$name/A"] $count
      puts [format "Shared delay: %d buffers ahead of %s in place of %d on each of its %d branches" \
        $count $name $count [llength $runs]]
      incr saved [expr {$count * ([llength $runs] - 1)}]
    }
    estimate_parasitics -placement
  }
  puts "Shared delay: $saved delay buffers fewer"
}
hoist_delays

# Early clock for the enable of the collector's clock gates
# cfg_enable's register, in the east region, drives the enables of the collector's clock gates along
# the north band, 400 to 700 um away, and each gate takes its clock some 200 ps before the registers
# that it gates. On run top_route_6 the gate of slice 1 missed setup by 45.8 ps at SS. The register
# takes its clock at the input of its tap, ahead of the tap and its local tree (about 100 ps at SS);
# on that run its paths had 70 ps of hold at FF and its own input 450 ps of setup at SS, and the
# hold ECO mends what the earlier clock takes from the shortest.
set early_clock_registers {u_config_cross.cfg_enable*}
foreach pattern $early_clock_registers {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    fail "no single register $pattern for an early clock"
  }
  set name [get_full_name $cells]
  set clock_pin [get_pins "$name/CLK"]
  set tap [tap_of $clock_pin [mux_inst $core_mux]]
  if {$tap eq ""} {
    fail "no tap on the clock path of $name"
  }
  set before_slow [pin_arrival $clock_pin max]
  set before_fast [pin_arrival $clock_pin min]
  set leaf_net [get_nets -of_objects $clock_pin]
  disconnect_pin $leaf_net $clock_pin
  connect_pin [get_nets [[[$tap findITerm A] getNet] getName]] $clock_pin
  estimate_parasitics -placement
  puts [format "Early clock: %s from the input of %s, %.1f / %.1f ps (SS / FF), was %.1f / %.1f ps" $name \
    [$tap getName] [pin_arrival $clock_pin max] [pin_arrival $clock_pin min] $before_slow $before_fast]
}

detailed_placement
estimate_parasitics -placement
arrival_report "balanced"
puts "Delay buffers added: $delay_count"

save_stage balanced
