# A route of the nets of the checker's markers, in a session of its own on the database that an
# ECO stage routed and saved (ECO_DB: eco_routed or eco_hold). The checker in a session of its own
# finds spacing faults that the router, in the session that routed them, does not count: on the
# working build's patch, 2 corner spacings, each between a net that the ECO routed and a kept net,
# after a route that had ended with no violation (record eco_route_2). Both nets of each marker
# lose their wires and are routed again as the stage's own route routes (flow/eco_route.tcl); the
# nets so routed, and the nets whose wires the router moved, join the stage's list of routed nets,
# and the database is saved under the same name for the next check.
#
# Routed again without more, the two nets of one of those markers came out in the same shapes, and
# the checker found the same corner spacing. So for this route each marker's box, grown by twice
# its layer's minimum spacing, is a routing obstruction on that layer, which goes when the route
# ends: the router has to take the two nets another way there.
source [file join [file dirname [info script]] setup.tcl]

set name $::env(ECO_DB)
read_db $build_dir/$name.odb
set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
source $flow_dir/eco_route.tcl
set block [ord::get_db_block]
set nets [eco_read_routed $build_dir/${name}_recheck_nets.txt]
set to_route {}
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "ECO reroute: no net $net_name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend to_route $net_name
  puts "ECO reroute: routed again: $net_name"
}
set obstructions {}
foreach line [eco_read_routed $build_dir/${name}_recheck_nets.boxes] {
  lassign $line layer_name x0 y0 x1 y1
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    fail "ECO reroute: no layer $layer_name"
  }
  set grow [expr {2 * [$layer getSpacing]}]
  lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] \
    [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  puts "ECO reroute: obstruction on $layer_name at [expr {$x0 - $grow}] [expr {$y0 - $grow}]\
    [expr {$x1 + $grow}] [expr {$y1 + $grow}] for this route"
}
set failed [catch {eco_route_round $report_dir/${name}_reroute.drc.rpt $to_route \
  $build_dir/${name}_reroute_stops.txt} moved]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
if {$failed} {
  fail $moved
}
if {[llength [$block getObstructions]]} {
  fail "ECO reroute: [llength [$block getObstructions]] obstructions left in the database"
}
if {![design_is_routed -verbose]} {
  fail "unrouted nets remain after the ECO's second route"
}
eco_write_routed $build_dir/${name}_nets.txt \
  [concat [eco_read_routed $build_dir/${name}_nets.txt] $to_route $moved]
global_connect
save_stage $name
