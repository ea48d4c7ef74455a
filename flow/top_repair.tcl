# Top timing repair after the clock balance, at both corners
source [file join [file dirname [info script]] setup.tcl]

define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
  foreach file [concat [library_files $corner] [macro_libraries $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/balanced.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
source $flow_dir/clock_network.tcl
protect_clock_network

# Port delays count from the registers' mean clock arrival, which needs the tree's parasitics first
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set report_dir $build_dir/reports
file mkdir $report_dir
report_clock_skew > $report_dir/cts.skew.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/cts.setup_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/cts.hold_before.rpt
puts [format "Before repair: setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# test_mode is static, and its bound reaches the clock network through the muxes, where
# repair_timing stops with a crash on the clock buffers it finds as endpoints. Repair leaves it out.
set_false_path -from [get_ports test_mode]
# Setup first, kept from removing buffers, where it crashed, then hold. Hold repair may use the
# platform's hold cells (HB*), which give about 2.7 times the delay of a BUFx2 at FF for 1.4 times
# its area: with BUFx2 alone, 4,046 hold buffers took 7.72% of the cell area on run top_route_4 and
# left misses. Here hold is repaired without margin and to at most 4% of the cells: with a margin
# of 8 ps and 7% (run top_route_7, one core trunk) repair put in 3,296 cells, 8.60% of the area,
# and left the hold ECO after routing no room, while the routed top then missed hold by only
# 1.7 ns in all. The ECO, on extracted parasitics, adds cells up to 7.9% of the area, under the 8%
# allowed.
repair_timing -setup -setup_margin 5 -repair_tns 0 -max_iterations 300 -skip_buffer_removal
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
# Hold repair stops at the first clock gate enable that it tries to buffer (RSZ-3009 on the
# inverter that drives a gate's enable and its clone), which left every later endpoint
# unrepaired. The nets into the gates' enables are held dont_touch for the repair and freed after
# it; their few hold misses go to the hold ECO. They are held in the database by their objects:
# by name, the escaped brackets in their names were escaped again and 22 lookups failed
# (STA-0361 on release run 10).
set held_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm ENA] getNet]
    if {$net ne "NULL"} {
      dict set held_nets [$net getName] $net
    }
  }
}
puts "Hold repair: [dict size $held_nets] nets into clock gate enables held"
dict for {name net} $held_nets {
  $net setDoNotTouch 1
}
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 4 -skip_buffer_removal} message]} {
  puts "Hold repair stopped: $message"
}
dict for {name net} $held_nets {
  $net setDoNotTouch 0
}
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
release_clock_network
global_connect
estimate_parasitics -placement
puts [format "After repair: setup WNS %.1f ps, hold WNS %.1f ps (placement parasitics, both corners)" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/cts.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/cts.hold.rpt

save_stage cts
