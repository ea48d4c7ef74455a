# Slice clock tree, SRAM clock taps and timing repair at both corners
source [file join [file dirname [info script]] setup.tcl]

# Slow and fast corners in one session
define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
  foreach file [library_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/placed.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs on a macro tree of their own. They come off the clock net
# here and are hung on the register tree after it is built, ahead of the flops.
set clock_net [$block findNet clk]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# Register tree
set tree_buffer BUFx12f_ASAP7_75t_L
# Leaf clusters of at most 10 sinks within 25 um: the tool's own choice (20 within 50 um) left
# leaves with long thin wires 50 ps late, and the port registers then missed their skew window
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25 \
  -balance_levels -repair_clock_nets -apply_ndr none
detailed_placement

# Leaves whose sinks lie far apart
# The clustering leaves a stray sink now and then: on run slice_route_9 one leaf buffer beside the
# archive drove two registers 113 um below it besides four 55 um above, and those six read 68 to
# 91 ps of clock slew at TT (limit 60). Sinks farther than leaf_reach from their leaf buffer go
# behind a buffer of their own, one for each group of such sinks within leaf_reach of its first.
set leaf_reach 40.0
set split_count 0
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  lassign [iterm_xy $output] driver_x driver_y
  set far {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $leaf_reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      lassign $entry iterm x y
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        fail "no single pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name clock_split_$split_count
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -buffer_cell $tree_buffer -location [list [expr {$sum_x / [llength $pins]}] \
      [expr {$sum_y / [llength $pins]}]] -buffer_name $name -net_name ${name}_net
    puts [format "Leaf %s: %d sinks from %.0f um away behind %s" [$inst getName] [llength $pins] \
      [expr {abs($first_x - $driver_x) + abs($first_y - $driver_y)}] $name]
    incr split_count
  }
}
puts "Leaf splits: $split_count"
detailed_placement

# Port delays count from the registers' mean clock arrival, which needs the tree's parasitics first
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Register clock arrivals: the early figure is the fast corner's, the late one the slow corner's
proc pin_arrival {pin kind} {
  return [get_property $pin arrival_${kind}_rise]
}

set register_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend register_pins [get_pins [$inst getName]/CLK]
  }
}
set early_sum 0.0
set late_sum 0.0
foreach pin $register_pins {
  set early_sum [expr {$early_sum + [pin_arrival $pin min]}]
  set late_sum [expr {$late_sum + [pin_arrival $pin max]}]
}
set register_early [expr {$early_sum / [llength $register_pins]}]
set register_late [expr {$late_sum / [llength $register_pins]}]
puts [format "Register clock pins: %d, mean arrival FF %.1f ps, SS %.1f ps" \
  [llength $register_pins] $register_early $register_late]

# SRAM taps
# SRAM input hold at FF is 63 ps (50 ps, its 10% derate and 8 ps of uncertainty), of which the
# driving flop's clock-to-Q covers about 15 ps, so each SRAM is clocked about 50 ps ahead of the
# registers' mean at FF. Each SRAM gets its own buffer by its clock pin, fed from the tree net whose
# fast-corner arrival, plus that buffer and the wire to it, comes nearest to that point.
set sram_offset 50.0
set tap_buffer BUFx4f_ASAP7_75t_L
set tap_buffer_delay 12.0
set tap_wire_delay_per_um 0.08
set tap_target [expr {$register_early - $sram_offset}]

# Candidate taps: the nets of the ungated tree, from the clock port through buffers only, so that no
# SRAM ends up behind a clock gate
set tree_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    set next [$output getNet]
    if {$next ne "NULL"} {
      lappend tree_nets [list $next $output]
      lappend pending $next
    }
  }
}
puts "Ungated tree nets: [llength $tree_nets]"

# Tree nets in order of estimated fast-corner arrival at a pin through a tap buffer, nearest the
# target first
set tap_reach 120.0
set tap_trials 8

proc tap_candidates {pin_x pin_y target} {
  set ranked {}
  foreach entry $::tree_nets {
    lassign $entry net driver
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set driver_box [[$driver getInst] getBBox]
    set distance [um [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) \
      + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)}]]
    if {$distance > $::tap_reach} {
      continue
    }
    set estimate [expr {[pin_arrival $driver_pin min] + $::tap_buffer_delay \
      + $::tap_wire_delay_per_um * $distance}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net $distance]
  }
  return [lrange [lsort -real -index 0 $ranked] 0 [expr {$::tap_trials - 1}]]
}

# Each SRAM gets a buffer by its clock pin, and the candidates are tried in turn with the timer,
# because the SRAM's 25 fF and the wire to a far tree net move the arrival by tens of ps
set index 0
set taps {}
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block [$db findMaster $tap_buffer] sram_clock_tap_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block sram_clock_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  $iterm connect $tap_net
  set input [$buffer findITerm A]
  set sram_clock [get_pins [$sram getName]/[[$iterm getMTerm] getName]]

  set best ""
  set best_error 1e9
  foreach candidate [tap_candidates $pin_x $pin_y $tap_target] {
    lassign $candidate estimate_error net distance
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival $sram_clock min] - $tap_target)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $distance]
    }
  }
  lassign $best net distance
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  puts [format "SRAM %s: tap on %s, %.1f um away, FF arrival %.1f ps (target %.1f)" \
    [$sram getName] [$net getName] $distance [pin_arrival $sram_clock min] $tap_target]
  lappend taps [list $iterm $buffer]
  incr index
}
detailed_placement
estimate_parasitics -placement

read_constraints
set_propagated_clock [all_clocks]

# Clock figures before repair
report_clock_skew > $report_dir/cts.skew.rpt
report_clock_latency > $report_dir/cts.latency.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/cts.hold_before.rpt
puts [format "Before repair: setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Setup, then hold with a margin for the flat analysis at the top
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Clock and repair figures: SRAM offsets from the registers' mean arrival, at FF (early) and SS (late)
set clock_report [open $report_dir/cts.clock.rpt w]
proc clock_line {text} {
  puts $::clock_report $text
  puts $text
}
set early {}
set late {}
foreach pin $register_pins {
  lappend early [pin_arrival $pin min]
  lappend late [pin_arrival $pin max]
}
set early [lsort -real $early]
set late [lsort -real $late]
set register_early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
set register_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
clock_line [format "registers %d: FF %.1f to %.1f ps, mean %.1f; SS %.1f to %.1f ps, mean %.1f" \
  [llength $early] [lindex $early 0] [lindex $early end] $register_early \
  [lindex $late 0] [lindex $late end] $register_late]
foreach tap $taps {
  set iterm [lindex $tap 0]
  set sram_clock [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set sram_early [pin_arrival $sram_clock min]
  set sram_late [pin_arrival $sram_clock max]
  clock_line [format "%s: FF %.1f ps (offset %.1f), SS %.1f ps (offset %.1f)" \
    [get_full_name $sram_clock] $sram_early [expr {$register_early - $sram_early}] \
    $sram_late [expr {$register_late - $sram_late}]]
}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
clock_line [format "hold buffers %d, %.1f um2 of %.1f um2 cell area (%.2f %%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
clock_line [format "setup WNS %.1f ps, hold WNS %.1f ps (placement parasitics, both corners)" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $clock_report

save_stage cts
