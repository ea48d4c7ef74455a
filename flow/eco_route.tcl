# Incremental routing of the patched top: only the nets whose pins changed lose their wires
source [file join [file dirname [info script]] setup.tcl]

load_stage eco_patched
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

global_route -start_incremental
set net_file [open $build_dir/eco_nets.txt]
set rerouted 0
while {[gets $net_file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "eco_nets.txt names $name, which the database lacks"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
close $net_file
global_route -end_incremental -congestion_report_file $report_dir/eco_route.congestion.rpt
puts "Nets routed again: $rerouted"

# The router reads violations in the untouched wiring of the start too: a detailed route of release
# 1.2's top with nothing to route found 59 (56 M2 spacing, beside the rails under the wide wires that
# cross a slice, and 3 M4 rectangles), which release 1.2's sign-off passed, and it does not get
# below them. On the first run of this stage it
# reached them after five iterations and then iterated on them for 20 minutes, so it stops at eight.
detailed_route -output_drc $report_dir/eco_route.drc.rpt -verbose 1 -droute_end_iter 8
if {![design_is_routed]} {
  fail "unrouted nets remain after the ECO's routing"
}
global_connect
save_stage eco_routed
