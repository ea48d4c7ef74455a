# Top hold ECO on the routed database, on its extracted parasitics
# The hold misses left after routing are mended one endpoint at a time: a hold cell goes in ahead of
# the endpoint's pin while the endpoint's setup slack can spare it, round by round, with timing on
# the extracted parasitics of the routed nets (new nets have only their pins' load), until the hold
# cells reach the area that the specification allows. Repair on global-route parasitics
# (flow/top_eco.tcl, and the hold repair after global routing on run top_route_5) chased misses
# that the extracted top does not have: it took the hold cells to 13.5% of the cell area on run
# top_eco_1 and 9.7% on top_route_5, and setup to -53 ps on 286 endpoints.
source [file join [file dirname [info script]] setup.tcl]

# TT joins SS and FF: the slice's typical view carries the earliest clock-to-output arcs as the
# fast one does (flow/views_zfe_slice.tcl), and sign-off times hold at TT too.
define_corners SS TT FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS TT FF} {
  foreach file [concat [library_files $corner] [macro_libraries $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/routed.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells
source $flow_dir/clock_network.tcl
protect_clock_network

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

proc slack_line {stage} {
  sta::delays_invalid
  puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $stage \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
}

proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/hold_eco.spef
  foreach corner {SS TT FF} {
    read_spef -corner $corner $::build_dir/hold_eco.spef
  }
}

extract
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
slack_line "routed, extracted"
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/hold_eco.hold_before.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/hold_eco.setup_before.rpt

# Clock trim and useful skew, ahead of the hold cells, whose need they change
# (flow/clock_trim.tcl, flow/useful_skew.tcl). Setup misses inside the top are mended at a
# register's clock while paths out of the capturing register keep 25 ps and its data pins keep the
# hold target or room for a hold cell; at most eight rounds and five steps a register, since a
# register behind a long add and a long wire (u_reduce.sum) needs more than three.
# Hold target, in ps (the Liberty unit, which get_property and -slack_max use), and the further
# margin on paths that cross a slice's edge. The slice's timing views read hold at its pins better
# than flat timing does, since a model lumps the clock pin's load and counts the output pin's wire
# twice. The margin covers the largest gap between the two that the run records give for paths
# between a slice and the top, at FF.
set hold_target 4.0
set boundary_margin 40.0
proc crosses_slice {name} {
  return [regexp {^g_slice\[[0-9]+\]\.u_slice/} $name]
}

source $flow_dir/clock_trim.tcl
source $flow_dir/useful_skew.tcl
release_clock_network
clock_trim
slack_line "after the clock trim"
useful_skew 10.0 25.0 4.0 8 5
slack_line "after the useful skew"
trim_dangling
protect_clock_network

# Setup reserve, in ps: an endpoint takes a cell only while its setup slack stays above the reserve
# after the cell's delay at SS, taken as twice its delay at FF.
set setup_reserve 25.0
# The margin at a slice's edge is for flat timing, so its cells keep setup on flat timing's terms,
# which read those paths later than the slice's model does.
set boundary_setup_margin 40.0
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Delay of each hold cell at FF into about 1 fF at 10 to 20 ps slew, in ps, from the Liberty tables
set cell_delay [dict create HB1xp67_ASAP7_75t_R 15.0 HB2xp67_ASAP7_75t_R 22.0 \
  HB3xp67_ASAP7_75t_R 30.0 HB4xp67_ASAP7_75t_R 40.0]

# Hold cells are counted as the hold-area target counts them (scripts/targets/hold_area.tcl): the
# platform's HB cells and the hold repair's hold<N> buffers, against every standard cell but fill,
# decap and taps. The ECO stops short of the limit of 8%.
set hold_budget_pct 7.9
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^HB[0-9]} $master_name] || ([regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} $master_name])} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "Hold cells before the ECO: %.1f of %.1f um2 (%.2f%%)" $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# A register whose clock pin the clock trim or the useful skew moved behind a new delay cell is
# timed here with the cell's input on the old net's parasitics, which lack the wire to it. On run
# top_route_11 the four endpoints of slice 4's beat delay registers raised by the trim read at
# least +4.0 ps of hold here and -6.7 ps in sign-off (shift and capture, FF), their trim cell 25 ps
# late at FF as routed. Their data pins are mended to a larger target.
set new_clock_margin 15.0
proc behind_new_clock_cell {pin} {
  if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "" || $iterm eq "NULL"} {
    return 0
  }
  set clock [[$iterm getInst] findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach candidate [[$clock getNet] getITerms] {
    if {[$candidate isOutputSignal] && [regexp {^clock_(trim|skew|slew)_} [[$candidate getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# The first load pin of the worst hold path to an endpoint pin after the path's launching
# register's output, if that pin is not the endpoint's own and its cell is no slice; else ""
proc hold_launch_pin {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set seen_start 0
  set seen_output 0
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {!$seen_start} {
      set seen_start [expr {[get_full_name $point_pin] eq $start}]
      # The startpoint is the register's output pin where OpenSTA names it so (QN), and its clock
      # pin otherwise
      if {$seen_start && [get_property $point_pin direction] eq "output"} {
        set seen_output 1
      }
      continue
    }
    if {[get_property $point_pin direction] eq "output"} {
      set seen_output 1
      continue
    }
    if {$seen_output} {
      if {[get_full_name $point_pin] eq [get_full_name $pin] || [crosses_slice [get_full_name $point_pin]]} {
        return ""
      }
      if {[catch {sta::sta_to_db_pin $point_pin} iterm] || $iterm eq "" || $iterm eq "NULL"
          || [[$iterm getInst] isDoNotTouch]} {
        return ""
      }
      return $point_pin
    }
  }
  return ""
}

set inserted 0
set budget_reached 0
set skipped [dict create]
set new_cells {}
set touched_nets {}
# Two passes: the first mends every endpoint to the hold target (and behind a new clock cell to the
# larger one), which is what sign-off needs; the second adds the margin at a slice's edge for flat
# timing, while the budget lasts.
foreach {pass round_limit} {target 8 boundary 8} {
# An endpoint skipped for the target may take a cell for the margin once others have changed; the
# last pass's skipped endpoints are listed below
set skipped [dict create]
for {set round 0} {$round < $round_limit} {incr round} {
  set margin [expr {$pass eq "boundary" ? $boundary_margin : 0.0}]
  set paths [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_target + max($new_clock_margin, $margin)}]]
  # Endpoints and slacks are read before any change, since a change ends the paths found
  set endpoints {}
  foreach path $paths {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
  set done 0
  foreach endpoint $endpoints {
    lassign $endpoint name slack start
    if {[dict exists $skipped $name]} {
      continue
    }
    # An output port takes its hold cell between its net's driver and the port; sign-off checks
    # the ports' hold against their external delays as it does a register's.
    set port ""
    if {[catch {get_pins $name} pin] || ![llength $pin]} {
      set port [get_ports -quiet $name]
      if {![llength $port] || [get_property $port direction] ne "output"} {
        if {$slack < $hold_target} {
          dict set skipped $name "not a pin or an output port"
        }
        continue
      }
    }
    set target $hold_target
    if {[behind_new_clock_cell $pin]} {
      set target [expr {$hold_target + $new_clock_margin}]
    }
    # The margin is for paths between a slice and the top. A path from slice to slice (the arc
    # into the next slice) runs straight across a rowless channel on M6 between two slice pins,
    # where hold cells crowd the channel's ends and the route there does not close; those paths
    # keep the target alone.
    if {[crosses_slice $name] != [crosses_slice $start]} {
      set target [expr {max($target, $hold_target + $margin)}]
    }
    if {$slack >= $target} {
      continue
    }
    set need [expr {$target - $slack}]
    if {$port ne ""} {
      set setup ""
      foreach path [find_timing_paths -path_delay max -to $port -group_path_count 1 -endpoint_path_count 1] {
        set setup [get_property $path slack]
      }
    } else {
      set setup [get_property $pin slack_max]
    }
    if {$setup eq "" || $setup > 1e5} {
      set setup_ps 1e6
    } else {
      set setup_ps $setup
    }
    set reserve $setup_reserve
    if {$pass eq "boundary" && ([crosses_slice $name] || [crosses_slice $start])} {
      set reserve [expr {$setup_reserve + $boundary_setup_margin}]
    }
    set cell ""
    foreach candidate $hold_cells {
      set delay [dict get $cell_delay $candidate]
      if {$setup_ps - 2.0 * $delay > $reserve} {
        set cell $candidate
        if {$delay >= $need} {
          break
        }
      }
    }
    # A cell at the endpoint would take setup that the endpoint lacks. It may go instead at the
    # first load pin of the hold path after its launching register, where only the paths through
    # that pin take its delay and setup is read at that pin (u_reduce.sum, setup-bound behind the
    # plane sum's carry chain, is such an endpoint).
    set launch_pin ""
    if {$cell eq "" && $port eq ""} {
      set launch_pin [hold_launch_pin $pin]
      if {$launch_pin ne ""} {
        set launch_setup [get_property $launch_pin slack_max]
        if {$launch_setup eq "" || $launch_setup > 1e5} {
          set launch_setup 1e6
        }
        foreach candidate $hold_cells {
          set delay [dict get $cell_delay $candidate]
          if {$launch_setup - 2.0 * $delay > $reserve} {
            set cell $candidate
            if {$delay >= $need} {
              break
            }
          }
        }
        if {$cell ne ""} {
          puts [format "Hold cell at the launch side: %s for %s (setup %.1f ps there, %.1f ps at the endpoint)" \
            [get_full_name $launch_pin] $name $launch_setup $setup_ps]
          set pin $launch_pin
        }
      }
    }
    if {$cell eq ""} {
      dict set skipped $name [format "setup %.1f ps, hold %.1f ps short" $setup_ps $need]
      continue
    }
    if {$port ne ""} {
      # The cell goes beside the net's driver, which the flow placed at the port
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        dict set skipped $name "no driver on its net"
        continue
      }
      set inst [$driver getInst]
      lassign [$inst getLocation] x y
    } else {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set net [$iterm getNet]
      # The cell goes beside the endpoint's pin: for a slice that is the pin on its edge, not the
      # block's origin, where a cell on run top_route_8 drove some 80 um to the pin at 0.343 ns of
      # slew
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
    }
    set area [master_area $cell]
    if {100.0 * ($hold_area + $area) / ($cell_area + $area) > $hold_budget_pct} {
      set budget_reached 1
      break
    }
    set cell_name hold_eco_$inserted
    # A clock gate is held with the clock network, and insert_buffer refuses a held cell's pin
    # (RSZ-3017): it is freed for the insertion
    set held_gate [expr {$port eq "" && [$inst isDoNotTouch]
      && [string match ICG* [[$inst getMaster] getName]]}]
    if {$held_gate} {
      $inst setDoNotTouch 0
    }
    # get_nets -of_objects takes no port (STA-0100 on a trial of this stage), so an output port's
    # net is found by its name in the database, as the pin's is
    if {[catch {get_nets [$net getName]} net_object] || ![llength $net_object]} {
      if {$held_gate} {
        $inst setDoNotTouch 1
      }
      dict set skipped $name "net [$net getName] not found"
      continue
    }
    if {$port ne ""} {
      set inserting [list insert_buffer -net $net_object -buffer_cell $cell \
        -location [list [um $x] [um $y]] -buffer_name $cell_name -net_name ${cell_name}_net]
    } else {
      set inserting [list insert_buffer -net $net_object -load_pins [list $pin] \
        -buffer_cell $cell -location [list [um $x] [um $y]] -buffer_name $cell_name \
        -net_name ${cell_name}_net]
    }
    set failed [catch $inserting message]
    if {$held_gate} {
      $inst setDoNotTouch 1
    }
    if {$failed} {
      dict set skipped $name "no cell could go in: $message"
      continue
    }
    # insert_buffer may add a number to the names given, so the new cell is found as the driver
    # of the net that now reaches the endpoint
    if {$port ne ""} {
      set new_net [[$block findBTerm $name] getNet]
    } else {
      set new_net [$iterm getNet]
    }
    set new_inst ""
    foreach candidate [$new_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set new_inst [$candidate getInst]
      }
    }
    if {$new_inst eq "" || [[$new_inst getMaster] getName] ne $cell} {
      fail "no new hold cell drives $name"
    }
    set cell_name [$new_inst getName]
    lappend new_cells $cell_name
    set hold_area [expr {$hold_area + $area}]
    set cell_area [expr {$cell_area + $area}]
    lappend touched_nets [$net getName] [$new_net getName]
    incr inserted
    incr done
  }
  slack_line "$pass pass, round $round: $done cells"
  if {!$done || $budget_reached} {
    break
  }
}
if {$budget_reached} {
  break
}
}
puts [format "Hold cells inserted: %d; hold cells now %.1f of %.1f um2 (%.2f%%)%s" $inserted $hold_area \
  $cell_area [expr {100.0 * $hold_area / $cell_area}] [expr {$budget_reached ? ", budget reached" : ""}]]
dict for {name reason} $skipped {
  puts "left: $name ($reason)"
}

# Only the new cells move: every other cell is locked around the legalization
set new_set [dict create]
foreach name [concat $new_cells $trim_cells $skew_cells] {
  dict set new_set $name 1
  [$block findInst $name] setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# A hold cell that legalization put far from the pins that it drives goes out again, and its
# endpoint is listed. Cells for a slice's pins in a channel between slices, which holds no rows,
# land at the channel's ends, where their long outputs go over the slew limit and crowd the route.
set hold_reach 30.0
set kept_cells {}
set far_cells 0
foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set out_net [[$inst findITerm Y] getNet]
  set reach 0.0
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      lassign [[$iterm getInst] getLocation] px py
    }
    set reach [expr {max($reach, [um [expr {abs($px - $x) + abs($py - $y)}]])}]
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$out_net getBTerms] {
    lappend loads [$bterm getName]
  }
  if {$reach > $hold_reach && ![llength [$out_net getBTerms]]} {
    set master [[$inst getMaster] getName]
    set hold_area [expr {$hold_area - [master_area $master]}]
    set cell_area [expr {$cell_area - [master_area $master]}]
    bypass_buffer $inst
    incr far_cells
    incr inserted -1
    puts [format "left: %s (its hold cell %s stood %.1f um away once legalized, and went)" \
      [join $loads ,] $name $reach]
  } else {
    lappend kept_cells $name
  }
}
set new_cells $kept_cells
puts [format "Hold cells more than %.0f um from their loads, out again: %d; hold cells now %d, %.2f%% of the cell area" \
  $hold_reach $far_cells $inserted [expr {100.0 * $hold_area / $cell_area}]]

# Routing again. Routing only the changed nets over incremental global routes left the router
# with broken nets on a test of this script, and the router is known to stop on a pin of an
# untouched net when only the changed nets lose their wires; so every signal net is routed again
# over a new global route, as in flow/top_eco.tcl.
release_clock_network
global_connect
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_report_file $report_dir/hold_eco.congestion.rpt
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Nets to route again: $rerouted"
# The router's last count of violations must be zero: design_is_routed sees only open nets, and a
# route that ends with shorts would otherwise reach sign-off (its LVS, routing and DRC checks)
utl::teeStringBegin
set route_failed [catch {detailed_route -output_drc $report_dir/hold_eco.drc.rpt -verbose 1} message]
set messages [utl::teeStringEnd]
if {$route_failed} {
  fail "hold ECO route: $message"
}
set violations -1
foreach line [split $messages "\n"] {
  regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations < 0} {
  fail "hold ECO route: no count of violations in the router's messages"
}
puts "Hold ECO route: $violations violations after the last iteration"
if {$violations > 0} {
  fail "hold ECO route: $violations violations remain (see $report_dir/hold_eco.drc.rpt)"
}
if {![design_is_routed]} {
  fail "unrouted nets remain after the hold ECO"
}
global_connect
# Saved before extraction, which drops the router's patches from the database
save_stage routed_eco

extract
read_constraints
set_propagated_clock [all_clocks]
slack_line "after the hold ECO, extracted"
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/hold_eco.hold.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/hold_eco.setup.rpt
file delete $build_dir/hold_eco.spef
