# Scan chains stitched in placement order, the flops of one clock group together
source [file join [file dirname [info script]] setup.tcl]

load_stage global_place
set block [ord::get_db_block]

proc centre {object} {
  set box [$object getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Scan flops with their places; test control stays off the chains
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[matches_any [$inst getName] $scan_excluded]} {
    continue
  }
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]

# Chains by place, with both ends near the scan ports. With strips, each chain takes a strip of
# equal flop count across the port edge, runs away from it along one half of the strip and comes
# back along the other. With a fan, each chain takes a wedge of equal flop count seen from the
# ports, runs out along one half of the wedge and comes back along the other; a long row with its
# ports at one end needs that, since a strip across the row would leave one chain at the far end.
set port_x 0.0
set port_y 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [centre [$block findBTerm "scan_in\[[scan_port_bit $chain]\]"]] x y
  set port_x [expr {$port_x + $x / $scan_chains}]
  set port_y [expr {$port_y + $y / $scan_chains}]
}
set inward [dict get {south {0 1} north {0 -1} west {1 0} east {-1 0}} $scan_port_side]
lassign $inward inward_x inward_y

set placed {}
foreach entry $flops {
  lassign $entry inst x y
  set dx [expr {$x - $port_x}]
  set dy [expr {$y - $port_y}]
  set depth [expr {$dx * $inward_x + $dy * $inward_y}]
  set side [expr {$dx * $inward_y - $dy * $inward_x}]
  if {$scan_order eq "fan"} {
    lappend placed [list $inst [expr {atan2($side, $depth)}] [expr {hypot($dx, $dy)}]]
  } else {
    lappend placed [list $inst $side $depth]
  }
}

# Clock group of a flop: the clock gate that drives it, through buffers and inverters, or else the
# cell or port where its clock starts (a clock mux). The local trees are built later, below taps
# and gates; flops of one group share a gate's tree, flops of two groups meet only far up.
proc clock_group {inst} {
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  for {set step 0} {$step < 50} {incr step} {
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "net:[$net getName]"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master] || ![regexp {^(BUF|INV)} $master]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return none
}

# Within each half of a chain, the flops of one clock group run together, the groups in the order
# of their mean depth and each group's flops by depth. A scan hop between two groups crosses two
# local trees, whose latencies differ by tens of ps: on run top_route_14, 2,331 of the 3,038 hold
# cells sat on scan-in pins of such hops and none on a hop within one leaf. With the groups run
# together a half crosses each group's edge about once.
proc group_order {entries direction} {
  set sums [dict create]
  set counts [dict create]
  foreach entry $entries {
    set group [lindex $entry 3]
    dict incr counts $group
    if {![dict exists $sums $group]} {
      dict set sums $group 0.0
    }
    dict set sums $group [expr {[dict get $sums $group] + [lindex $entry 2]}]
  }
  set keyed {}
  foreach entry $entries {
    set group [lindex $entry 3]
    set mean [expr {[dict get $sums $group] / [dict get $counts $group]}]
    if {$direction eq "decreasing"} {
      lappend keyed [list [expr {-$mean}] $group [expr {-[lindex $entry 2]}] $entry]
    } else {
      lappend keyed [list $mean $group [lindex $entry 2] $entry]
    }
  }
  # lsort is a merge sort, so each pass keeps the order of the one before
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -real -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

# Clock root of a flop: the first cell on its clock path that is neither a buffer, an inverter
# nor a clock gate
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 50} {incr step} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
  return ""
}

proc chain_ends {order roots no_end} {
  set eligible {}
  set index 0
  foreach inst $order {
    if {[matches_any [clock_root $inst] $roots]} {
      lappend eligible $index
    }
    incr index
  }
  if {[llength $eligible] < 2} {
    fail "a chain has fewer than two flops clocked from $roots"
  }
  set first [lindex $eligible 0]
  if {$first != 0} {
    set order [linsert [lreplace $order $first $first] 0 [lindex $order $first]]
  }
  set tail ""
  for {set position [expr {[llength $order] - 1}]} {$position > 0} {incr position -1} {
    set inst [lindex $order $position]
    if {[matches_any [clock_root $inst] $roots] && ![matches_any [$inst getName] $no_end]} {
      set tail $position
      break
    }
  }
  if {$tail eq ""} {
    fail "a chain has no flop clocked from $roots to end on"
  }
  if {$tail != [llength $order] - 1} {
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  }
  return $order
}

set grouped {}
foreach entry $placed {
  lappend grouped [concat $entry [list [clock_group [lindex $entry 0]]]]
}
set placed [lsort -real -index 1 $grouped]
set chains {}
set crossings 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set part [lrange $placed $first $last]
  set half [expr {[llength $part] / 2}]
  set out [lsort -real -increasing -index 2 [lrange $part 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 2 [lrange $part $half end]]
  if {[info exists scan_group_by_clock] && $scan_group_by_clock} {
    set out [group_order $out increasing]
    set back [group_order $back decreasing]
  }
  set order {}
  set previous ""
  foreach entry [concat $out $back] {
    lappend order [lindex $entry 0]
    if {$previous ne "" && [lindex $entry 3] ne $previous} {
      incr crossings
    }
    set previous [lindex $entry 3]
  }

  # A chain never ends on a synchronizer's first stage
  while {[matches_any [[lindex $order end] getName] $scan_no_end]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # The scan ports are timed against the core clock in func, so where the ends must be clocked
  # from given roots, the nearest such flops are moved to the ends
  if {[info exists scan_end_roots]} {
    set order [chain_ends $order $scan_end_roots $scan_no_end]
  }
  lappend chains $order
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set report [open $build_dir/chains.txt w]
set chain 0
foreach order $chains {
  set bit [scan_port_bit $chain]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan ports of chain $chain are missing"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $report "$chain [$inst getName]"
  }

  # The port was tied low in the netlist: move it to the last flop
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  puts "Chain $chain: [llength $order] flops"
  incr chain
}
close $report
puts "Scan hops between clock groups: $crossings"

save_stage stitched
