# Scan chains stitched in placement order
source [file join [file dirname [info script]] setup.tcl]

load_stage global_place
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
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

# Each chain takes a strip of equal flop count across the edge that holds the scan ports. It runs
# away from that edge along one half of its strip and back along the other, so both of its ends
# lie near the ports.
if {$scan_port_side eq "south"} {
  set across 1
  set along 2
  set outward -increasing
  set inward -decreasing
} else {
  set across 2
  set along 1
  set outward -decreasing
  set inward -increasing
}
set flops [lsort -real -index $across $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set out [lsort -real $outward -index $along [lrange $strip 0 [expr {$half - 1}]]]
  set back [lsort -real $inward -index $along [lrange $strip $half end]]
  set order {}
  foreach entry [concat $out $back] {
    lappend order [lindex $entry 0]
  }

  # A chain never ends on a synchronizer's first stage
  while {[matches_any [[lindex $order end] getName] $scan_no_end]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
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

save_stage stitched
