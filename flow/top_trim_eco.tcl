# Threshold-voltage trim of the routed top, on its extracted parasitics
# The hold ECO routes the whole top again, which moves slack by a few ps. This stage moves no wire:
# it swaps cells on the paths still short to another threshold flavor of the same cell, whose
# footprint and pins are the same, so the routed wires stay as they are. A hold path takes one
# flavor slower (SLVT to LVT, LVT to RVT) on a cell of its data path, the launching register
# included; a setup path takes one flavor faster (RVT to LVT, LVT to SLVT). Each swap is timed and
# kept only while the endpoint's slack improves, every path through the cell keeps the floor of the
# other check (setup 10 ps for a hold swap, hold 2 ps for a setup swap), and a swapped register
# keeps both floors at its own data pins. Clock network cells, the slices and the capturing register
# are never swapped by this data trim; the clock's late leaves get a step of their own first (below).
# No database is saved here: a database saved after extraction lost three of the router's M2
# patches on a test of this stage, so the swaps are written to trim_swaps.txt, one "instance master"
# a line, and flow/top_finish.tcl applies them to routed_eco.odb.
source [file join [file dirname [info script]] setup.tcl]

# TT joins for the clock slew, which sign-off reads at TT
define_corners SS TT FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS TT FF} {
  foreach file [concat [library_files $corner] [macro_libraries $corner]] {
    read_liberty -corner $corner $file
  }
}
# The functional ECO runs this stage on its own database, with the clock tree left as it is
set trim_from [expr {[info exists ::env(TRIM_FROM)] ? $::env(TRIM_FROM) : "routed_eco"}]
set trim_swaps [expr {[info exists ::env(TRIM_SWAPS)] ? $::env(TRIM_SWAPS) : "trim_swaps.txt"}]
set trim_leaves [expr {[info exists ::env(TRIM_LEAVES)] ? $::env(TRIM_LEAVES) : 1}]
read_db $build_dir/$trim_from.odb
source $platform_dir/setRC.tcl
source $flow_dir/clock_network.tcl

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/trim_eco.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/trim_eco.spef
}
file delete $build_dir/trim_eco.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The worst slack that OpenSTA keeps is not brought up to date after a swap on a clock buffer: on
# release 1.2's rebuilt top it read -1133.4 ps after the late-leaf swaps, where every path and every
# data pin read +5.9 ps. The delays are invalidated before each figure, which costs a full update.
proc slack_line {stage} {
  sta::delays_invalid
  puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $stage \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
slack_line "routed after the hold ECO, extracted"

# Port registers of the core clocks and their arrivals in func (flow/port_skew.tcl): a swap on the
# clock moves its registers, and is kept only while the port registers keep their skew budget
source $flow_dir/port_skew.tcl
set_case_analysis 0 [get_ports test_mode]
find_port_registers
unset_case_analysis [get_ports test_mode]

# Clock arrival of each port register (every mode), to find the shift of a swap on the clock
proc port_arrivals {} {
  set arrivals [dict create]
  dict for {clock entries} $::port_skew_pins {
    foreach entry $entries {
      lassign $entry name pin
      dict set arrivals $name [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc port_shifts {before after} {
  set moved [dict create]
  dict for {name arrival} $after {
    set shift [expr {$arrival - [dict get $before $name]}]
    if {abs($shift) > 0.05} {
      dict set moved $name $shift
    }
  }
  return $moved
}

# Goals and floors in ps
set hold_goal 3.0
set setup_goal 3.0
set setup_floor 10.0
set hold_floor 2.0
set flavors {R L SL}

proc pin_slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {$value eq "" || $value > 1e5} {
    return 1e6
  }
  return $value
}

# The master one flavor slower (step -1) or faster (step 1), or ""
proc flavor_master {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base flavor]} {
    return ""
  }
  set index [expr {[lsearch $::flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $::flavors]} {
    return ""
  }
  set other [[ord::get_db] findMaster $base[lindex $::flavors $index]]
  if {$other eq "NULL"} {
    return ""
  }
  if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst isDoNotTouch]} {
    return 0
  }
  set name [$inst getName]
  if {[regexp {^(clock_|clkbuf|clkload)} $name] || [regexp {u_clock[^.]*\.u_(mux|select_inv)$} $name]
      || [regexp {^u_phase\.u_phase\d$} $name] || [string match ICG* [$master getName]]
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  return 1
}

# Worst slack of a kind over a cell's outputs (every path through it), or over a register's own
# data inputs
proc cell_slack {inst kind {side output}} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {$side eq "output" ? [$iterm isOutputSignal] : ([$iterm isInputSignal] && [$mterm getName] ne "CLK")} {
      set worst [expr {min($worst, [pin_slack [get_pins [$inst getName]/[$mterm getName]] $kind])}]
    }
  }
  return $worst
}

# A swap is kept while the paths through the cell keep the other check's floor and a register keeps
# both floors at its own data pins
proc swap_holds {inst other floor} {
  if {[cell_slack $inst $other] < $floor} {
    return 0
  }
  if {[[$inst getMaster] isSequential]} {
    if {[cell_slack $inst max input] < $::setup_floor || [cell_slack $inst min input] < $::hold_floor} {
      return 0
    }
  }
  return 1
}

# Cells of a path's data part, from the launching register to the cell before the endpoint
proc path_cells {path} {
  set cells {}
  set seen [dict create]
  set end_inst ""
  set end_iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$end_iterm ne "" && $end_iterm ne "NULL"} {
    set end_inst [$end_iterm getInst]
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $end_inst || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    lappend cells $inst
  }
  return $cells
}

set swaps [dict create]

# One kind of trim: kind is min (hold swaps, one flavor slower) or max (setup swaps, one faster)
proc trim {kind} {
  if {$kind eq "min"} {
    set goal $::hold_goal
    set step -1
    set other max
    set floor $::setup_floor
  } else {
    set goal $::setup_goal
    set step 1
    set other min
    set floor $::hold_floor
  }
  set paths [find_timing_paths -path_delay $kind -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $goal]
  set work {}
  foreach path $paths {
    lappend work [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
  }
  set count 0
  foreach entry $work {
    lassign $entry endpoint cells
    if {[catch {get_pins $endpoint} end_pin] || ![llength $end_pin]} {
      set end_slack_cmd [list get_property [get_ports $endpoint] slack_$kind]
    } else {
      set end_slack_cmd [list pin_slack $end_pin $kind]
    }
    foreach inst $cells {
      set slack [{*}$end_slack_cmd]
      if {$slack >= $goal} {
        break
      }
      if {![swappable $inst]} {
        continue
      }
      set master [$inst getMaster]
      set target [flavor_master $master $step]
      if {$target eq ""} {
        continue
      }
      $inst swapMaster $target
      set after [{*}$end_slack_cmd]
      if {$after > $slack + 0.2 && [swap_holds $inst $other $floor]} {
        puts [format "Trim (%s): %s %s to %s, %s %.1f to %.1f ps" [expr {$kind eq "min" ? "hold" : "setup"}] \
          [$inst getName] [$master getName] [$target getName] $endpoint $slack $after]
        dict set ::swaps [$inst getName] [$target getName]
        incr count
      } else {
        $inst swapMaster $master
      }
    }
  }
  return $count
}

# Late clock leaves. The balance places its delay buffers on placement parasitics, and routing then
# leaves a leaf of a local tree now and then well after the other leaves of its tree: on run
# release_4 two leaves of the east tap's tree, each behind a delay buffer of the balance, brought
# their latest registers 18 and 21 ps after the median leaf of that tree, and they set the flat
# clock skew of clk at 102.1 ps at SS (limit 100 ps). The tree builder balances the leaves of one tree to a few ps, so a leaf
# whose latest register comes more than leaf_late_limit after its tree's median leaf takes the
# faster flavor on its buffer, and on the buffer that feeds it where that drives this leaf alone.
# The swaps are kept only while every register behind the leaf keeps the hold floor at its outputs
# and the setup floor at its data inputs (or the slack it had, where that was less).
set leaf_late_limit 8.0

proc leaf_sinks {leaf} {
  set sinks {}
  set net [[$leaf findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
        && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc latest_arrival {sinks} {
  set latest -1e6
  foreach inst $sinks {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$arrival ne ""} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# The cell that drives a net, or ""
proc trim_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The buffer that feeds a leaf, where it drives nothing else
proc leaf_feed {leaf} {
  set net [[$leaf findITerm A] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set trees [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
    set sinks [leaf_sinks $inst]
    if {[llength $sinks]} {
      dict lappend trees $tree [list $inst $sinks [latest_arrival $sinks]]
    }
  }
}
set leaf_swaps 0
if {!$trim_leaves} {
  set trees [dict create]
}
dict for {tree leaves} $trees {
  if {[llength $leaves] < 4} {
    continue
  }
  set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 2}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  foreach leaf $leaves {
    lassign $leaf inst sinks latest
    if {$latest <= $median + $leaf_late_limit} {
      continue
    }
    set floors {}
    foreach sink $sinks {
      lappend floors [list $sink [expr {min($hold_floor, [cell_slack $sink min])}] \
        [expr {min($setup_floor, [cell_slack $sink max input])}]]
    }
    set ports_before [port_arrivals]
    set changed {}
    foreach cell [list $inst [leaf_feed $inst]] {
      if {$cell eq ""} {
        continue
      }
      set target [flavor_master [$cell getMaster] 1]
      if {$target ne ""} {
        lappend changed [list $cell [$cell getMaster]]
        $cell swapMaster $target
      }
    }
    set after [latest_arrival $sinks]
    set kept [expr {[llength $changed] && $after < $latest - 0.2}]
    set moved [port_shifts $ports_before [port_arrivals]]
    if {[port_skew_guard $moved] ne ""} {
      set kept 0
    }
    foreach floor $floors {
      lassign $floor sink hold setup
      if {[cell_slack $sink min] < $hold || [cell_slack $sink max input] < $setup} {
        set kept 0
      }
    }
    if {$kept} {
      port_skew_move $moved
      foreach change $changed {
        set cell [lindex $change 0]
        dict set swaps [$cell getName] [[$cell getMaster] getName]
        incr leaf_swaps
      }
      puts [format "Late leaf: %s of %s, latest register %.1f ps against a median leaf of %.1f, now %.1f ps (%s)" \
        [$inst getName] $tree $latest $median $after \
        [join [lmap change $changed {[lindex $change 0] getName}] ", "]]
    } else {
      foreach change [lreverse $changed] {
        [lindex $change 0] swapMaster [lindex $change 1]
      }
      puts [format "Late leaf: %s of %s, latest register %.1f ps against a median leaf of %.1f, left as it was" \
        [$inst getName] $tree $latest $median]
    }
  }
}
slack_line "late clock leaves: $leaf_swaps swaps"

# Clock slew at TT. Sign-off holds every clock pin to 60 ps at TT. A clock net whose clock pins
# read more than clock_slew_target at TT takes the faster flavor on its driver, and on the buffer
# that feeds that driver where its own input slew is over the target too. A swap is kept while the
# net's worst slew falls, the registers on the net keep the floors of the leaf step, and the port
# registers keep their skew budget. A net left over the target is listed. The slices' clock muxes
# take their faster flavor in the hold ECO's clock trim already (flow/clock_trim.tcl), ahead of the
# hold cells.
set clock_slew_target 55.0
# A slice keeps the hold ECO's margin at its edge (flow/top_hold_eco.tcl, boundary_margin) on top of
# the floors, since flat timing reads paths across its edge worse than its model does: a faster mux
# brings the slice's outputs earlier against the top's registers, and no hold cell follows here.
set boundary_floor 40.0

proc corner_slew {pin corner} {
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

# Clock pins of the top's registers, clock gates, SRAMs and slices, by the net that drives them
proc clock_pin_nets {} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend nets [[$iterm getNet] getName] $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict lappend nets [[$iterm getNet] getName] [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $nets
}

proc net_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [corner_slew $pin TT])}]
  }
  return $worst
}

set slew_swaps 0
set slew_left {}
set clock_nets [clock_pin_nets]
set over {}
dict for {net_name pins} $clock_nets {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [corner_slew $pin TT])}]
  }
  if {$worst > $clock_slew_target} {
    lappend over [list $net_name $worst]
  }
}
puts "Clock slew: [llength $over] clock nets over $clock_slew_target ps at TT"
foreach entry $over {
  lassign $entry net_name worst
  set pins [dict get $clock_nets $net_name]
  set net [$block findNet $net_name]
  set driver [trim_driver_of $net]
  if {$driver eq ""} {
    lappend slew_left [format "%s %.1f ps (no driver in the top)" $net_name $worst]
    continue
  }
  set cells [list $driver]
  set input [$driver findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set input_pin [get_pins [$driver getName]/A]
    if {[corner_slew $input_pin TT] > $clock_slew_target} {
      set feed [trim_driver_of [$input getNet]]
      if {$feed ne ""} {
        lappend cells $feed
      }
    }
  }
  # A slice on the net keeps the floors at its pins as a register does: a faster driver brings its
  # clock pin earlier, and its outputs launch earlier
  set sinks {}
  foreach pin $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend sinks $inst
    }
  }
  set floors {}
  foreach sink $sinks {
    set hold $hold_floor
    set setup $setup_floor
    if {[[$sink getMaster] isBlock]} {
      set hold [expr {$hold_floor + $boundary_floor}]
      set setup [expr {$setup_floor + $boundary_floor}]
    }
    lappend floors [list $sink [expr {min($hold, [cell_slack $sink min])}] \
      [expr {min($setup, [cell_slack $sink max input])}]]
  }
  set ports_before [port_arrivals]
  set changed {}
  foreach cell $cells {
    set target [flavor_master [$cell getMaster] 1]
    if {$target ne ""} {
      lappend changed [list $cell [$cell getMaster]]
      $cell swapMaster $target
    }
  }
  set after [net_slew $pins]
  set kept [expr {[llength $changed] && $after < $worst - 0.2}]
  foreach floor $floors {
    lassign $floor sink hold setup
    if {[cell_slack $sink min] < $hold || [cell_slack $sink max input] < $setup} {
      set kept 0
    }
  }
  set moved [port_shifts $ports_before [port_arrivals]]
  if {[port_skew_guard $moved] ne ""} {
    set kept 0
  }
  if {$kept} {
    port_skew_move $moved
    foreach change $changed {
      set cell [lindex $change 0]
      dict set swaps [$cell getName] [[$cell getMaster] getName]
      incr slew_swaps
    }
    puts [format "Clock slew: %s %.1f to %.1f ps at TT (%s)" $net_name $worst $after \
      [join [lmap change $changed {[lindex $change 0] getName}] ", "]]
  } else {
    set reasons {}
    foreach floor $floors {
      lassign $floor sink hold setup
      if {[cell_slack $sink min] < $hold || [cell_slack $sink max input] < $setup} {
        lappend reasons [format "%s hold %.1f ps (floor %.1f), setup %.1f ps (floor %.1f)" [$sink getName] \
          [cell_slack $sink min] $hold [cell_slack $sink max input] $setup]
      }
    }
    puts [format "Clock slew: %s keeps its driver at %.1f ps (%.1f ps with the swap): %s" $net_name \
      $worst $after [join [lrange $reasons 0 2] "; "]]
    foreach change [lreverse $changed] {
      [lindex $change 0] swapMaster [lindex $change 1]
    }
    set after $worst
  }
  if {$after > $clock_slew_target} {
    lappend slew_left [format "%s %.1f ps" $net_name $after]
  }
}
foreach entry $slew_left {
  puts "Clock slew: left over $clock_slew_target ps at TT: $entry"
}
slack_line "clock slew: $slew_swaps swaps, [llength $slew_left] nets over the target"

for {set round 0} {$round < 3} {incr round} {
  set hold [trim min]
  set setup [trim max]
  slack_line "trim round $round: $hold hold swaps, $setup setup swaps"
  if {!$hold && !$setup} {
    break
  }
}

set out [open $build_dir/$trim_swaps.new w]
puts $out "# Threshold-flavor swaps of the trim ECO (flow/top_trim_eco.tcl): instance master"
dict for {name master} $swaps {
  puts $out "$name $master"
}
close $out
file rename -force $build_dir/$trim_swaps.new $build_dir/$trim_swaps
puts "Trim ECO: [dict size $swaps] cells swapped"
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/trim_eco.hold.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/trim_eco.setup.rpt
