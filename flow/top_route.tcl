# Top global route, repair on its parasitics, detailed route
source [file join [file dirname [info script]] setup.tcl]

# Slow and fast corners, clock tree built
define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
  foreach file [library_files $corner] {
    read_liberty -corner $corner $file
  }
  foreach file [macro_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
source $flow_dir/clock_network.tcl
protect_clock_network
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set report_dir $build_dir/reports
file mkdir $report_dir

proc slack_line {stage} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# Layers: signals M2 to M7, the tree from M4, M8 and M9 for the supply alone
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Global route
pin_access
global_route -congestion_report_file $report_dir/route.congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
slack_line "global route"

# Repair on global-route parasitics
# Slew with a margin: detailed routing lengthened some long nets past the limit that they met on
# global-route parasitics (run top_route_3: 0.45 ns at SS against 0.32 on a slice output net). With
# a margin of 25% four nets still came to 0.337 ns on run top_route_6: each crosses a slice from the
# north band to the south band, about 183 um that no buffer can split, so only a stronger driver
# helps; the margin is 40% of the limit.
release_clock_network
# Long wires are cut at 120 um: the enable of the collector's clock gates crossed some 1,000 um of the
# north band with stages of up to 131 ps at SS, buffered only for slew (run top_route_4)
repair_design -slew_margin 40 -cap_margin 10 -max_wire_length 120
protect_clock_network

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route.congestion_repair.rpt

estimate_parasitics -global_routing
# test_mode is static, and its bound reaches the clock network through the muxes, where
# repair_timing stops with a crash on the clock buffers it finds as endpoints. Repair leaves it out.
set_false_path -from [get_ports test_mode]
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_iterations 300 -skip_buffer_removal

# No hold repair here: on global-route parasitics it chased misses that the extracted top does not
# have (run top_route_5: 1,941 hold cells, the hold cells at 9.7% of the cell area and setup at
# -53 ps on 286 endpoints). The hold ECO after routing (flow/top_hold_eco.tcl) works on the
# extracted parasitics instead.
read_constraints
set_propagated_clock [all_clocks]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route.congestion_timing.rpt
# Wide wires
# A net between the north and the south band crosses a slice's height (about 183 um) with no row
# for a buffer on the way: the channels between the slices hold none. With a slew margin of 40%
# two such nets still came to 0.334 ns at SS against 0.32 ns (run top_route_7), where a BUFx6f and
# a BUFx16f driving the same crossing gave 0.334 and 0.327 ns: the wire sets the slew, not the
# driver. The same run had one clock pin at 63.3 ps of slew at TT against 60, at the end of a leaf
# net of the local tree spanning 88 um. Each such net (a signal net whose pins lie further apart
# in height than 80% of a slice, or a tree net over 80 um of half perimeter) is routed wide and at
# double spacing, which cuts its resistance. This comes after the last legalization,
# since repair's buffers stand over the slices until then.
# (create_ndr takes pairs of a layer range and a value; written as layer:value pairs on run
# top_route_8 the rule fell back to the default width and left those nets as they were.) On M4 to
# M7 a wire may not be an even multiple of the minimum width (M4.W.3 to M7.W.3 of the sign-off
# deck, broken 48 times on run top_route_9 at double width), so the rule takes three times the
# width there and twice on M2 and M3, which have no such rule.
create_ndr -name wide_wire -width {M2:M3 *2 M4:M7 *3} -spacing {M2:M7 *2}
set wide_rule [[ord::get_db_block] findNonDefaultRule wide_wire]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    continue
  }
  set layer_rule [$wide_rule getLayerRule $layer]
  set factor [expr {[$layer getRoutingLevel] >= 4 ? 3 : 2}]
  if {$layer_rule eq "NULL" || [$layer_rule getWidth] != $factor * [$layer getWidth]} {
    fail "the wide-wire rule is not $factor times the width on [$layer getName]"
  }
}
set cross_height 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set cross_height [expr {0.8 * [um [[$inst getMaster] getHeight]]}]
    break
  }
}
if {$cross_height <= 0.0} {
  fail "no slice found for the wide-wire rule"
}
set wide_signal 0
set wide_clock 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend xs [[[$iterm getInst] getBBox] xMin]
      lappend ys [[[$iterm getInst] getBBox] yMin]
    }
  }
  if {[llength $ys] < 2} {
    continue
  }
  set height [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set half_perimeter [expr {$height + [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]}]
  if {[$net getSigType] eq "SIGNAL" && ![string match clkbuf* $driver] && $height > $cross_height} {
    assign_ndr -ndr wide_wire -net [$net getName]
    incr wide_signal
  } elseif {[string match clkbuf* $driver] && $half_perimeter > 80.0} {
    assign_ndr -ndr wide_wire -net [$net getName]
    incr wide_clock
  }
}
puts "Nets at wide width and double spacing: $wide_signal across a slice, $wide_clock of the local trees"

estimate_parasitics -global_routing
slack_line "global route after repair"
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/route.grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/route.grt_hold.rpt

# Antennas: the ASAP7 technology LEF has no antenna rules, so this is expected to find nothing
check_antennas -report_file $report_dir/route.antenna_grt.rpt

# Detailed route
detailed_route -output_drc $report_dir/route.drc.rpt -output_maze $build_dir/route.maze.log -verbose 1
check_antennas -report_file $report_dir/route.antenna.rpt
if {![design_is_routed]} {
  fail "unrouted nets remain"
}
release_clock_network
global_connect
save_stage routed
