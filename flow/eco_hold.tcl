# Hold cells on the routed ECO, on its extracted parasitics, and their nets routed incrementally
# The patch removes the hold cells of the old cones and gives the changed registers new data paths,
# and a rebuilt start can differ from the signed-off one by a few ps. Every endpoint short of the
# hold target at SS, TT or FF takes a hold cell ahead of its pin, as flow/top_hold_eco.tcl places
# them, and only the nets whose pins changed are routed again.
source [file join [file dirname [info script]] setup.tcl]

define_corners SS TT FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS TT FF} {
  foreach file [concat [library_files $corner] [macro_libraries $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/eco_routed.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells
source $flow_dir/clock_network.tcl
protect_clock_network

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

proc slack_line {stage} {
  foreach corner {SS TT FF} {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}

# Parasitics of eco_routed.odb, extracted in a session of their own (flow/eco_extract.tcl), so that
# this database keeps the router's patches
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/eco_hold.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
slack_line "routed ECO, extracted"
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/eco_hold.hold_before.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/eco_hold.setup_before.rpt

# The incremental router starts before the first hold cell, so that it routes their nets
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# Setup on the extracted parasitics: the patch's cells take a larger size or a faster flavor, with
# every other cell and every net held, as in the patch's own sizing on placement parasitics
set eco_cells [dict create]
set change_file [open $build_dir/eco_changes.txt]
while {[gets $change_file line] >= 0} {
  if {[lindex $line 0] eq "placed"} {
    set inst [$block findInst [lindex $line 1]]
    if {$inst ne "NULL"} {
      dict set eco_cells [lindex $line 1] [[$inst getMaster] getName]
    }
  }
}
close $change_file
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set_false_path -from [get_ports test_mode]
repair_timing -setup -setup_margin 10 -sequence "vt_swap,sizeup" -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_last_gasp -max_iterations 200
foreach object $held {
  $object setDoNotTouch 0
}
read_constraints
set_propagated_clock [all_clocks]
set sized_cells {}
dict for {name master} $eco_cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    lappend sized_cells $name
  }
}
puts "Patch cells resized for setup: [llength $sized_cells]"
slack_line "after the sizing of the patch's cells"

# Hold target, in ps, and the margin at a slice's edge (not used by the single pass below)
set hold_target 4.0
set boundary_margin 20.0
proc crosses_slice {name} {
  return [regexp {^g_slice\[[0-9]+\]\.u_slice/} $name]
}

# Setup reserve, in ps: an endpoint takes a cell only while its setup slack stays above the reserve
# after the cell's delay at SS, taken as twice its delay at FF.
set setup_reserve 25.0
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

set inserted 0
set budget_reached 0
set skipped [dict create]
set new_cells {}
set touched_nets {}
# One pass to the hold target: the margin at a slice's edge is the full flow's hold ECO's, which
# the start already has
foreach {pass round_limit} {target 8} {
for {set round 0} {$round < $round_limit} {incr round} {
  set margin [expr {$pass eq "boundary" ? $boundary_margin : 0.0}]
  set paths [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_target + $margin}]]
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
    # A port ends no path that a cell here can mend
    if {[catch {get_pins $name} pin] || ![llength $pin]} {
      if {$slack < $hold_target} {
        dict set skipped $name "a port"
      }
      continue
    }
    set target $hold_target
    if {[crosses_slice $name] || [crosses_slice $start]} {
      set target [expr {max($target, $hold_target + $margin)}]
    }
    if {$slack >= $target} {
      continue
    }
    set need [expr {$target - $slack}]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup > 1e5} {
      set setup_ps 1e6
    } else {
      set setup_ps $setup
    }
    set cell ""
    foreach candidate $hold_cells {
      set delay [dict get $cell_delay $candidate]
      if {$setup_ps - 2.0 * $delay > $setup_reserve} {
        set cell $candidate
        if {$delay >= $need} {
          break
        }
      }
    }
    if {$cell eq ""} {
      dict set skipped $name [format "setup %.1f ps, hold %.1f ps short" $setup_ps $need]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    # The cell goes beside the endpoint's pin: for a slice that is the pin on its edge, not the
    # block's origin, where a cell on run top_route_8 drove some 80 um to the pin at 0.343 ns of slew
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    set area [master_area $cell]
    if {100.0 * ($hold_area + $area) / ($cell_area + $area) > $hold_budget_pct} {
      set budget_reached 1
      break
    }
    set cell_name eco_hold_$inserted
    if {[catch {insert_buffer -net [get_nets [$net getName]] -load_pins [list $pin] -buffer_cell $cell \
          -location [list [um $x] [um $y]] -buffer_name $cell_name -net_name ${cell_name}_net} message]} {
      dict set skipped $name "no cell could go in: $message"
      continue
    }
    # insert_buffer may add a number to the names given, so the new cell is found as the driver
    # of the net that now reaches the endpoint
    set new_net [$iterm getNet]
    set new_inst ""
    foreach candidate [$new_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set new_inst [$candidate getInst]
      }
    }
    if {$new_inst eq "" || [[$new_inst getMaster] getName] ne $cell} {
      fail "no new hold cell drives [get_full_name $pin]"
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
# An endpoint skipped for the target may take a cell for the margin once others have changed
set skipped [dict create]
}
puts [format "Hold cells inserted: %d; hold cells now %.1f of %.1f um2 (%.2f%%)%s" $inserted $hold_area \
  $cell_area [expr {100.0 * $hold_area / $cell_area}] [expr {$budget_reached ? ", budget reached" : ""}]]
dict for {name reason} $skipped {
  puts "left: $name ($reason)"
}

# Only the new and resized cells move: every other cell is locked around the legalization
set new_set [dict create]
foreach name [concat $new_cells $sized_cells] {
  dict set new_set $name 1
}
foreach name $sized_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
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

# Incremental routing of the nets that the hold cells split
release_clock_network
global_connect
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $report_dir/eco_hold.congestion.rpt
puts "Nets routed again: $rerouted"
# Detailed route of the changed nets (flow/eco_route.tcl)
source $flow_dir/eco_route.tcl
eco_detailed_route $report_dir/eco_hold.drc.rpt [concat $new_cells $sized_cells] \
  $build_dir/eco_hold_nets.txt $build_dir/eco_hold_route_stops.txt
if {![design_is_routed -verbose]} {
  fail "unrouted nets remain after the ECO's hold cells"
}
global_connect
set cell_file [open $build_dir/eco_hold_cells.txt w]
foreach name $new_cells {
  puts $cell_file $name
}
close $cell_file
# Saved before extraction, which drops the router's patches from the database
save_stage eco_hold
file delete $build_dir/eco_hold.spef
