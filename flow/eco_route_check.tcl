# The router's checker on a database that an ECO stage routed and saved (ECO_DB: eco_routed or
# eco_hold), in a session of its own (flow/eco_route.tcl, eco_route_check). The stage fails on any
# checker marker that names a net that it routed or moved (ECO_DB_nets.txt, written by the stage),
# and lists the markers' signal nets in ECO_DB_recheck_nets.txt for a route of their own
# (flow/eco_reroute.tcl).
source [file join [file dirname [info script]] setup.tcl]

set name $::env(ECO_DB)
read_db $build_dir/$name.odb
set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
source $flow_dir/eco_route.tcl
if {[catch {eco_route_check $report_dir/$name.check.rpt $build_dir/${name}_nets.txt \
  $build_dir/${name}_recheck_nets.txt} message]} {
  fail $message
}
