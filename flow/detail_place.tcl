# Repair, legalization and timing repair at placement
source [file join [file dirname [info script]] setup.tcl]

# Buffer tree for a high-fanout control net: sinks split by location into groups of at most
# max_fanout, a buffer at the centre of each group, and again over the buffers. Pins of hardened
# blocks stay on the root net, so that a far block never shares a group's buffer.
proc pin_location {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_by_location {entries max_fanout} {
  if {[llength $entries] <= $max_fanout} {
    return [list $entries]
  }
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_fanout] \
    [split_by_location [lrange $sorted $half end] $max_fanout]]
}

proc build_fanout_tree {net_name max_fanout buffer_cell} {
  set db_net [[ord::get_db_block] findNet $net_name]
  if {$db_net eq "NULL"} {
    fail "fanout tree net $net_name not found"
  }
  set net [get_nets [$db_net getName]]
  set prefix [regsub -all {[^A-Za-z0-9]+} $net_name _]
  set level 0
  while {1} {
    set entries {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend entries [list $pin {*}[pin_location $pin]]
      }
    }
    if {[llength $entries] <= $max_fanout} {
      break
    }
    set groups [split_by_location $entries $max_fanout]
    set index 0
    foreach group $groups {
      set pins {}
      set x 0
      set y 0
      foreach entry $group {
        lappend pins [lindex $entry 0]
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
      }
      set count [llength $group]
      insert_buffer -net $net -load_pins $pins -buffer_cell $buffer_cell \
        -location [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]] \
        -buffer_name ${prefix}tree_${level}_$index -net_name ${prefix}tree_${level}_$index
      incr index
    }
    incr level
    puts "Fanout tree of $net_name: level $level has [llength $groups] buffers"
  }
}

load_stage stitched
read_constraints

# The placer's trial buffering strings the high-fanout control nets into long chains, so repair
# starts again from the bare netlist
remove_buffers

# A tree for each high-fanout control net
foreach net_name $fanout_tree_nets {
  build_fanout_tree $net_name $fanout_tree_limit $fanout_tree_buffer
}

# Port buffers go in after stitching, so that the scan ports get theirs too
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
improve_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns
detailed_placement
global_connect
check_placement -verbose

save_stage placed
