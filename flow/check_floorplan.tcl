# Floorplan and scan targets held against the placed design and the flow settings
source [file join [file dirname [info script]] setup.tcl]

# Targets of the specification, by level
set targets {
  zfe_slice {
    utilization_pct {54.0 0.5}
    aspect_ratio {1.5 0.02}
    halo_um 1.0
    sides {
      south {pix_* cfg_* clk rst scan_en scan_in* scan_out*}
      north {fuse_* con_*}
      west {arc_in_*}
      east {arc_out_*}
    }
    layers {arc_* M6}
    same_height {arc_in_ arc_out_}
    macro_orient {0 MY 1 R0 2 R0}
    chains 5
    chain_tolerance 0.01
    top_signal_layer M6
    top_supply_layer M6
  }
  zfe_top {
    halo_um 1.0
    sides {
      south {pix_* scan_in* scan_out* clk rst_n scan_clk scan_en test_mode}
      north {fuse_*}
      west {arc_in_*}
      east {arc_out_* apb_* sp_*}
    }
    chain_port_side east
    layers {arc_* M6}
    same_height {arc_in_ arc_out_}
    row_orient R0
    channel_um 10.0
    band_um 10.0
    chains 7
    chain_tolerance 0.01
    chain_match {zfe_slice 0.05}
    top_signal_layer M7
    top_supply_layer M9
  }
}

set stage $::env(STAGE)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/$stage.odb"}]
read_libraries SS
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set target [dict get $targets $level]
set failures 0

proc failure {message} {
  puts "CHECK-FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "CHECK-PASS $message"
}

# A section passes when it added no failure since the count given
proc pass_unless_failed {before message} {
  if {$::failures == $before} {
    pass $message
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Utilization on the placed area: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set measured_utilization [expr {100.0 * $used / $core_area}]
if {[dict exists $target utilization_pct]} {
  lassign [dict get $target utilization_pct] goal tolerance
  # The target counts the tree, hold and port buffers, so before routing the design may sit up to
  # the routed growth under it (2.5 points on the slice).
  if {$::env(STAGE) eq "final"} {
    set low [expr {$goal - $tolerance}]
  } else {
    set low [expr {$goal - 2.5}]
  }
  if {$measured_utilization < $low || $measured_utilization > $goal + $tolerance} {
    failure [format "utilization %.2f %% is not within %.1f to %.1f %% at stage %s" \
      $measured_utilization $low [expr {$goal + $tolerance}] $::env(STAGE)]
  } else {
    pass [format "utilization %.2f %% at stage %s" $measured_utilization $::env(STAGE)]
  }
  if {abs(100.0 * $::utilization - $goal) > 1e-6} {
    failure "flow setting utilization $::utilization is not the target $goal %"
  }
}

set aspect [expr {[um [$core dy]] / [um [$core dx]]}]
if {[dict exists $target aspect_ratio]} {
  lassign [dict get $target aspect_ratio] goal tolerance
  if {abs($aspect - $goal) > $tolerance} {
    failure [format "core aspect %.3f is not %.2f +- %.2f" $aspect $goal $tolerance]
  } else {
    pass [format "core %.3f x %.3f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
  }
}

# Keep-outs: no standard cell within the halo of a macro, once legalized
if {$stage ne "placed"} {
  detailed_placement
}
set halo [dbu [dict get $target halo_um]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMin] < [$keep_out xMax] + $halo && [$keep_out xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep_out yMax] + $halo && [$keep_out yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        failure "[$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within [dict get $target halo_um] um of [llength $macros] macros"
} else {
  failure "$intruders cells within the macro halos"
}

# Pins by side and layer
set die [$block getDieArea]
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

set chain_ports {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  lappend chain_ports "scan_in\[[scan_port_bit $chain]\]" "scan_out\[[scan_port_bit $chain]\]"
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {[dict exists $target chain_port_side] && $name in $chain_ports} {
    set expected [dict get $target chain_port_side]
  }
  set expected_layer ""
  dict for {pattern layer} [dict get $target layers] {
    if {[string match $pattern $name]} {
      set expected_layer $layer
    }
  }
  set side [pin_side $bterm]
  if {$expected eq ""} {
    failure "port $name has no side in the targets"
    incr misplaced
  } elseif {$side ne $expected} {
    failure "port $name is on the $side side, not $expected"
    incr misplaced
  } elseif {$expected_layer ne "" && [pin_layer $bterm] ne $expected_layer} {
    failure "port $name is on [pin_layer $bterm], not $expected_layer"
    incr misplaced
  }
}
lassign [dict get $target same_height] west_prefix east_prefix
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match ${west_prefix}* $name]} {
    continue
  }
  set partner [$block findBTerm [string map [list $west_prefix $east_prefix] $name]]
  if {$partner eq "NULL" || [[$partner getBBox] yMin] != [[$bterm getBBox] yMin]} {
    failure "port $name has no partner at the same height"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "$signal_pins signal pins on their sides and layers"
}

# Slice: SRAM orientation by plane, and the columns in plane order from the west
set before $failures
if {[dict exists $target macro_orient]} {
  set columns {}
  foreach macro $macros {
    if {![regexp {g_plane\\?\[(\d)\\?\]} [$macro getName] -> plane]} {
      failure "macro [$macro getName] belongs to no plane"
      continue
    }
    set orient [$macro getOrient]
    set expected [dict get [dict get $target macro_orient] $plane]
    if {$orient ne $expected} {
      failure "macro [$macro getName] is $orient, not $expected"
    }
    dict lappend columns $plane [[$macro getBBox] xMin]
  }
  set previous -1
  foreach plane [lsort [dict keys $columns]] {
    set xs [lsort -unique [dict get $columns $plane]]
    if {[llength $xs] != 1 || [llength [dict get $columns $plane]] != 2} {
      failure "plane $plane SRAMs do not stand in one column of two"
    }
    if {[lindex $xs 0] <= $previous} {
      failure "plane $plane column is not east of the previous plane's"
    }
    set previous [lindex $xs 0]
  }
  if {[dict exists $columns 0] && [lindex [dict get $columns 0] 0] != [$core xMin]} {
    failure "plane 0 column is not at the west edge of the core"
  }
  pass_unless_failed $before "[llength $macros] macros in plane columns with their orientation"
}

# Top: slices in one row by index, at one orientation, with channels and bands
if {[dict exists $target row_orient]} {
  set row {}
  foreach macro $macros {
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$macro getName] -> index]} {
      failure "macro [$macro getName] is no slice"
      continue
    }
    if {[$macro getOrient] ne [dict get $target row_orient]} {
      failure "slice $index is [$macro getOrient], not [dict get $target row_orient]"
    }
    lappend row [list $index $macro]
  }
  set row [lsort -integer -index 0 $row]
  set previous ""
  foreach entry $row {
    set box [[lindex $entry 1] getBBox]
    if {[um [expr {[$box yMin] - [$core yMin]}]] < [dict get $target band_um] - 1e-6 ||
        [um [expr {[$core yMax] - [$box yMax]}]] < [dict get $target band_um] - 1e-6} {
      failure "slice [lindex $entry 0] leaves no [dict get $target band_um] um band north and south"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      if {[$box yMin] != [$previous yMin]} {
        failure "slice [lindex $entry 0] is out of the row"
      }
      if {$channel <= 0 || $channel > [dict get $target channel_um] + 1e-6} {
        failure [format "channel west of slice %d is %.3f um" [lindex $entry 0] $channel]
      }
    }
    set previous $box
  }
  pass_unless_failed $before "[llength $row] slices in a row at [dict get $target row_orient]"
}

# Scan chains traced from each scan_in through SI and QN, across buffers and inverters
proc chain_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "SI"} {
        lappend found $inst
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_sinks [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc matches_no_end {name} {
  foreach pattern $::scan_no_end {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set chain_count [dict get $target chains]
set lengths {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [scan_port_bit $chain]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set port_out "scan_out\[$bit\]"
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    failure "chain $chain has no scan_in"
    continue
  }
  set before $failures
  set net [$scan_in getNet]
  set length 0
  set last ""
  while {![reaches_port $net $port_out]} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      failure "chain $chain breaks after $length flops ([llength $sinks] scan inputs follow)"
      break
    }
    set last [lindex $sinks 0]
    if {[dict exists $on_chain [$last getName]]} {
      failure "chain $chain loops at [$last getName]"
      break
    }
    dict set on_chain [$last getName] $chain
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$last ne "" && [matches_no_end [$last getName]]} {
    failure "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
  pass_unless_failed $before "chain $chain: $length flops"
}

if {[llength $lengths] == $chain_count && $chain_count > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > max(1, [dict get $target chain_tolerance] * $longest)} {
    failure "chain lengths $lengths are not balanced"
  }
}
# The top's chains shift beside the slice chains of phase 0, so their lengths match within a share
if {[dict exists $target chain_match] && [llength $lengths] > 0} {
  lassign [dict get $target chain_match] other tolerance
  set other_file $project_root/build/$other/chains.txt
  if {![file exists $other_file]} {
    failure "no chain list of $other to compare with"
  } else {
    set other_counts [dict create]
    set source [open $other_file]
    while {[gets $source line] >= 0} {
      dict incr other_counts [lindex [split $line] 0]
    }
    close $source
    set other_length [expr {double([tcl::mathfunc::max {*}[dict values $other_counts]])}]
    set own_length [tcl::mathfunc::max {*}$lengths]
    if {abs($own_length - $other_length) > $tolerance * $other_length} {
      failure [format "chains of %d flops are %+.1f %% off the %s chains of %d" $own_length \
        [expr {100.0 * ($own_length - $other_length) / $other_length}] $other [expr {int($other_length)}]]
    } else {
      pass "chains within [expr {100 * $tolerance}] % of the $other chains"
    }
  }
}
if {$scan_chains != $chain_count} {
  failure "flow setting scan_chains $scan_chains is not the target $chain_count"
}
set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
    if {$off_chain <= 5} {
      failure "scan flop [$inst getName] is on no chain"
    }
  }
}
if {$off_chain > 0} {
  failure "$off_chain scan flops on no chain"
}

# Routing layers: pins, supply shapes and the flow settings stay within the level's layers
set top_signal [layer_number [dict get $target top_signal_layer]]
set top_supply [layer_number [dict get $target top_supply_layer]]
if {[layer_number $max_routing_layer] > $top_signal} {
  failure "flow routes signals up to $max_routing_layer, above [dict get $target top_signal_layer]"
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        failure "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_supply} {
        failure "supply shape of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
pass "signals up to $max_routing_layer, supplies up to [dict get $target top_supply_layer]"

if {$failures > 0} {
  puts "CHECK-FAIL $failures floorplan or scan check(s) failed on $database"
  exit 1
}
puts "Floorplan and scan checks passed on $database"
