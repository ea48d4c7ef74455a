# Functional ECO on the routed top: the plan's cones go in beside their logic, every other cell stays,
# and only the nets whose pins changed are routed again
source [file join [file dirname [info script]] setup.tcl]
package require json

read_libraries SS
read_db $::env(ECO_START)/final.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The incremental router starts before the patch, so that every net the patch makes or changes is
# routed again, and only those
set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set plan_file [open $build_dir/eco_plan.json]
set plan [json::json2dict [read $plan_file]]
close $plan_file
set prefix [dict get $plan prefix]
set report [open $build_dir/eco_changes.txt w]

# The database keeps a bracket of an instance name escaped, as the netlist's escaped names give it
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name in the start database"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on $inst_name"
  }
  return $iterm
}

# Nets whose pins change lose their wires later
set changed_nets [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::changed_nets [$net getName] 1
  }
}

# Cells and nets of the start, after its fill is gone
set start_cells [dict create]
set start_nets [dict create]

# Fill goes back in after the patch
set fill_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill_before
  }
}
remove_fillers
puts "Fill cells removed: $fill_before"
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Cells that drive nothing any more go, with their nets; the clock network, macros, taps and ties
# stay whatever their loads
proc removable {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]
      || [regexp {^(TAPCELL|TIE|FILLER|DECAP|ICG)} $master_name]
      || [regexp {^(clock_|clkbuf|clkload)} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        return 0
      }
    }
  }
  return 1
}

# Cells that drive nothing already in the start are not the patch's to remove
set unloaded_at_start [dict create]
foreach inst [$block getInsts] {
  if {[removable $inst]} {
    dict set unloaded_at_start [$inst getName] 1
  }
}
puts "Cells without loads in the start: [dict size $unloaded_at_start]"

# New nets and cells
set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
      fail "net $name exists in the start database"
    }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

proc driver_net {reference} {
  switch [dict get $reference kind] {
    new {
      return [new_net [dict get $reference net]]
    }
    pin {
      set iterm [find_iterm [dict get $reference inst] [dict get $reference pin]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net_name [regsub -all {[^A-Za-z0-9_]} "${::prefix}_[dict get $reference inst]_[dict get $reference pin]" _]
        set net [odb::dbNet_create [ord::get_db_block] $net_name]
        $iterm connect $net
      }
      touch $net
      return $net
    }
    port {
      set bterm [[ord::get_db_block] findBTerm [dict get $reference name]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port [dict get $reference name]"
      }
      touch [$bterm getNet]
      return [$bterm getNet]
    }
    default {
      fail "the plan has a reference of kind [dict get $reference kind]"
    }
  }
}

set added {}
foreach cell [dict get $plan cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    fail "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin net_name} [dict get $cell outputs] {
    [$inst findITerm $pin] connect [new_net $net_name]
  }
  lappend added $inst
}
foreach cell [dict get $plan cells] {
  set inst [$block findInst [dict get $cell name]]
  dict for {pin reference} [dict get $cell inputs] {
    [$inst findITerm $pin] connect [driver_net $reference]
  }
}
puts "Cells copied from the new netlist: [llength [dict get $plan cells]]"

# New registers take the scan twin of their flop
set new_registers {}
foreach register [dict get $plan registers_added] {
  set name [dict get $register name]
  set synth_master [dict get $register master]
  if {![dict exists $scan_master_map $synth_master]} {
    fail "register $name: $synth_master has no scan twin"
  }
  set master [$db findMaster [dict get $scan_master_map $synth_master]]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  dict for {pin reference} [dict get $register pins] {
    if {[dict get $reference kind] eq "output"} {
      [$inst findITerm $pin] connect [new_net [dict get $reference net]]
    } elseif {$pin ne "CLK"} {
      [$inst findITerm $pin] connect [driver_net $reference]
    }
  }
  lappend new_registers [list $inst [dict get $register clock_peers]]
  lappend added $inst
  puts $report "added register $name [$master getName]"
}

# Changed endpoints move to their new cones
foreach endpoint [dict get $plan endpoints] {
  set iterm [find_iterm [dict get $endpoint inst] [dict get $endpoint pin]]
  set net [driver_net [dict get $endpoint driver]]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
puts "Endpoints reconnected: [llength [dict get $plan endpoints]]"
dict for {name net} $new_nets {
  touch $net
}

set removed 0
set removed_nets 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![dict exists $unloaded_at_start [$inst getName]] && [removable $inst]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    puts $report "removed [$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    incr removed
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
        incr removed_nets
      } else {
        touch $net
      }
    }
  }
}
puts "Cells removed: $removed, nets removed: $removed_nets"

# Places: each new cell at the mean of the placed cells on its nets, over a few passes, so that a
# cone settles between its registers
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set positioned [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $added $other_inst] >= 0 && ![dict exists $positioned [$other_inst getName]]} {
          continue
        }
        if {[[$other_inst getMaster] isBlock]} {
          lassign [$other getAvgXY] found x y
          if {!$found} {
            continue
          }
        } else {
          lassign [cell_centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set positioned [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $positioned [$inst getName]]} {
    fail "new cell [$inst getName] has no placed neighbour"
  }
}

# Clock: the leaf that clocks the nearest register of the same clock
set sequential_peers {}
foreach entry $new_registers {
  lassign $entry inst peers
  lassign [cell_centre $inst] x y
  set best ""
  set best_distance 1e18
  foreach peer_name $peers {
    set peer [$block findInst [db_name $peer_name]]
    if {$peer eq "NULL"} {
      continue
    }
    lassign [cell_centre $peer] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no register on the clock of [$inst getName]"
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net
  lappend sequential_peers [list $inst $best]
  puts $report "clock [$inst getName] [$clock_net getName] beside [$best getName]"
}

# Scan: each new flop goes in ahead of the register beside it on the same clock leaf, on that
# register's scan enable
foreach entry $sequential_peers {
  lassign $entry inst peer
  set scan_in [[$peer findITerm SI] getNet]
  set scan_enable [[$peer findITerm SE] getNet]
  if {$scan_in eq "NULL" || $scan_enable eq "NULL"} {
    fail "register [$peer getName] has no scan connection"
  }
  [$inst findITerm SI] connect $scan_in
  [$inst findITerm SE] connect $scan_enable
  [$peer findITerm SI] disconnect
  [$peer findITerm SI] connect [[$inst findITerm QN] getNet]
  touch $scan_in
  touch $scan_enable
  puts $report "scan [$inst getName] ahead of [$peer getName]"
}

# Loads on repeater trees: where the start's repair split a net with buffers, a new cell's input on
# that net goes to the buffered copy whose buffer stands nearest to it, never to the root, whose
# driver was sized for the loads that it has. On the first patch of release 1.3 three new cells
# took the core reset register's output itself (u_reset_delay.q, from 4 loads to 7, 8.1 fF to
# 14.5 fF), its clock-to-output delay grew from 105.6 ps to 140.5 ps at SS, and the path from
# it to u_collector.event_mismatch, which the patch does not touch, went from +13.4 ps to -31.6 ps.
proc buffer_copies {net added_set} {
  set copies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $added_set [$inst getName]]} {
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      set copy [$output getNet]
      if {![$output isOutputSignal] || $copy eq "NULL" || [$copy isSpecial] || [$copy getSigType] eq "CLOCK"} {
        continue
      }
      lappend copies [list $copy $inst]
      lappend copies {*}[buffer_copies $copy $added_set]
    }
  }
  return $copies
}

set added_set [dict create]
foreach inst $added {
  dict set added_set [$inst getName] 1
}
set moved_loads 0
foreach inst $added {
  lassign [cell_centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![$iterm isInputSignal] || $pin in {CLK SE SI}} {
      continue
    }
    if {[dict exists $new_nets [$net getName]] || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set best ""
    set best_distance 1e18
    foreach entry [buffer_copies $net $added_set] {
      lassign $entry copy buffer
      lassign [cell_centre $buffer] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect $best
    touch $net
    touch $best
    incr moved_loads
    puts $report "load [$inst getName]/$pin from [$net getName] to [$best getName]"
  }
}
puts "New loads moved from a buffered net's root to its nearest copy: $moved_loads"

# Drive of the new logic, on placement parasitics at SS. Every start cell and net is held, so repair
# sizes only the patch's cells and buffers only its nets; the copied cells come at the smallest size
# and one new register drives the 64 gates of the count.
source $flow_dir/clock_network.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set held_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Setup slack at the changed endpoints
proc endpoint_slack {} {
  set worst 1e6
  foreach endpoint [dict get $::plan endpoints] {
    set slack [get_property [get_pins [db_name [dict get $endpoint inst]]/[dict get $endpoint pin]] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
puts [format "Changed endpoints, placement parasitics at SS: setup %.1f ps" [endpoint_slack]]
repair_design -slew_margin 40 -cap_margin 10 -max_wire_length 120
puts [format "Changed endpoints after repair_design: setup %.1f ps" [endpoint_slack]]
# Setup by sizes and flavors alone: a buffer or a swap of pins would reach a held net
set_false_path -from [get_ports test_mode]
repair_timing -setup -setup_margin 20 -sequence "vt_swap,sizeup" -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_last_gasp -max_iterations 200
puts [format "Changed endpoints after sizing: setup %.1f ps" [endpoint_slack]]
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
    puts $report "added by repair [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $start_nets [$net getName]]} {
    touch $net
  }
}

# Only the new cells move: every other cell is locked around the legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst $added {
  lassign [cell_centre $inst] x y
  puts $report "placed [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]"
}
global_connect

set net_file [open $build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $net_file $name
}
close $net_file
puts "Cells added: [llength $added], removed: $removed; nets whose pins changed: [dict size $changed_nets]"
puts $report "summary added [llength $added] removed $removed nets [dict size $changed_nets]"
close $report

# Incremental routing: the nets whose pins changed lose their wires
dict for {name flag} $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_patch.congestion.rpt
save_stage eco_patched

# Detailed route of the changed nets (flow/eco_route.tcl)
source $flow_dir/eco_route.tcl
set added_names {}
foreach inst $added {
  lappend added_names [$inst getName]
}
eco_detailed_route $report_dir/eco_patch.drc.rpt $added_names $build_dir/eco_routed_nets.txt \
  $build_dir/eco_patch_route_stops.txt
if {![design_is_routed -verbose]} {
  fail "unrouted nets remain after the ECO's routing"
}
global_connect
save_stage eco_routed
