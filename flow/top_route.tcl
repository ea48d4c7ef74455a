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
# global-route parasitics (run top_route_3: 0.45 ns at SS against 0.32 on a slice output net)
release_clock_network
# Long wires are cut at 120 um: the enable of the collector's clock gates crossed some 1,000 um of the
# north band with stages of up to 131 ps at SS, buffered only for slew (run top_route_4)
repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 120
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
