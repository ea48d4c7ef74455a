# Top clock distribution: matched trunks along the south band, local trees below their taps
source [file join [file dirname [info script]] setup.tcl]

define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
  foreach file [concat [library_files $corner] [macro_libraries $corner]] {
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

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc place_at {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc move_iterm {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Slices and their clock pins
set slice_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set slice_insts $index $inst
  }
}
set slice_count [dict size $slice_insts]
if {$slice_count != 8} {
  fail "the trunks are drawn for eight slices, not $slice_count"
}
set leaf_x {}
set slice_x0 {}
dict for {index slice} $slice_insts {
  set pin_box [[$slice findITerm clk] getBBox]
  lappend leaf_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  lappend slice_x0 [um [[$slice getBBox] xMin]]
}
set slice_pitch [expr {[lindex $slice_x0 1] - [lindex $slice_x0 0]}]
set slice_width [um [[[dict get $slice_insts 0] getBBox] getDX]]
set slice_y [um [[[dict get $slice_insts 0] getBBox] yMin]]
set core_box [$block getCoreArea]
set core_x0 [um [$core_box xMin]]
set core_x1 [um [$core_box xMax]]
set core_y0 [um [$core_box yMin]]
set row_end [um [[[dict get $slice_insts 7] getBBox] xMax]]

# Slice clock muxes
# Each mux and its select inverter sit in the south band right below the slice's clock pin, so that
# the core trunk and the phase trunks end at the slice.
dict for {index slice} $slice_insts {
  set mux [find_inst "g_slice\\\[$index\\\].u_clock.u_mux"]
  set inverter [find_inst "g_slice\\\[$index\\\].u_clock.u_select_inv"]
  set mux_x [expr {[lindex $leaf_x $index] - [um [[$mux getMaster] getWidth]] / 2}]
  set mux_y [expr {$slice_y - $mux_band_offset}]
  place_at $mux $mux_x $mux_y
  place_at $inverter [expr {$mux_x - [um [[$inverter getMaster] getWidth]]}] $mux_y
}

# Trunk geometry
# Every trunk is the same binary tree over the eight slice positions: the root between slices 3 and
# 4, the first split between slices 1 and 2 and between 5 and 6, the second between each pair, and
# the leaves at the slices. Buffers stand at every split and every half slice pitch in between, so
# each root-to-leaf path passes seven equal stages and every leaf of a trunk sees the same delay.
set trunk_master [$db findMaster $trunk_buffer]
if {$trunk_master eq "NULL"} {
  fail "no trunk buffer $trunk_buffer"
}
set segment_length [expr {$slice_pitch / 2}]

proc node_x {level index offset} {
  set span [expr {8 >> $level}]
  set first [expr {$index * $span}]
  set last [expr {$first + $span - 1}]
  return [expr {([lindex $::leaf_x $first] + [lindex $::leaf_x $last]) / 2 + $offset}]
}

set buffer_count 0
proc add_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  place_at $inst [expr {$x - [um [$::trunk_master getWidth]] / 2}] $y
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  incr ::buffer_count
  return $output_net
}

# A run of equal segments from one point to another along the band, each started by a buffer; the
# last buffer stands at the far end and its net is returned
proc add_run {name x0 x1 y input_net} {
  set segments [expr {max(1, round(abs($x1 - $x0) / $::segment_length))}]
  set net $input_net
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set x [expr {$x0 + ($x1 - $x0) * $segment / double($segments)}]
    set net [add_buffer ${name}_$segment $x $y $net]
  }
  return $net
}

# leaves: leaf index -> loads at that slice; extras: second-split index -> list of {x y loads},
# loads that hang off a second split with a run of their own
proc build_trunk {name source_net offset y leaves extras} {
  set root_x [node_x 0 0 $offset]
  set root_net [add_buffer ${name}_root $root_x $y $source_net]
  for {set first 0} {$first < 2} {incr first} {
    set used_first 0
    for {set leaf [expr {4 * $first}]} {$leaf < 4 * $first + 4} {incr leaf} {
      if {[dict exists $leaves $leaf]} {
        set used_first 1
      }
    }
    for {set second [expr {2 * $first}]} {$second < 2 * $first + 2} {incr second} {
      if {[dict exists $extras $second]} {
        set used_first 1
      }
    }
    if {!$used_first} {
      continue
    }
    set first_net [add_run ${name}_a$first $root_x [node_x 1 $first $offset] $y $root_net]
    for {set second [expr {2 * $first}]} {$second < 2 * $first + 2} {incr second} {
      set pair [list [expr {2 * $second}] [expr {2 * $second + 1}]]
      if {![dict exists $leaves [lindex $pair 0]] && ![dict exists $leaves [lindex $pair 1]] \
        && ![dict exists $extras $second]} {
        continue
      }
      set second_net [add_run ${name}_b$second [node_x 1 $first $offset] [node_x 2 $second $offset] $y $first_net]
      foreach leaf $pair {
        if {[dict exists $leaves $leaf]} {
          foreach iterm [dict get $leaves $leaf] {
            move_iterm $iterm $second_net
          }
        }
      }
      if {[dict exists $extras $second]} {
        set extra_index 0
        foreach extra [dict get $extras $second] {
          lassign $extra x extra_y loads
          set extra_net [add_run ${name}_c${second}_$extra_index [node_x 2 $second $offset] $x $y $second_net]
          foreach iterm $loads {
            move_iterm $iterm $extra_net
          }
          incr extra_index
        }
      }
    }
  }
}

# Top clock muxes
# The core clock's mux stands at the root, beside the clock port and the phase counter, and the
# core trunk starts at its output. The west mux serves the west archive register and hangs off the
# first second split; the APB mux serves the register file at the east end and hangs off the last.
set east_mux [find_inst u_clock_east.u_mux]
set west_mux [find_inst u_clock_west.u_mux]
set apb_mux [find_inst u_clock_apb.u_mux]
set root_y [expr {$core_y0 + 5.0}]
set root_x [node_x 0 0 0.0]
place_at $east_mux [expr {$root_x + 3.0}] [expr {$root_y + 2.0}]
place_at [find_inst u_clock_east.u_select_inv] [expr {$root_x + 2.0}] [expr {$root_y + 2.0}]
set west_x [expr {$core_x0 + 3.0}]
place_at $west_mux $west_x $root_y
place_at [find_inst u_clock_west.u_select_inv] [expr {$west_x + 1.5}] $root_y
set east_x [expr {($row_end + $core_x1) / 2}]
place_at $apb_mux $east_x $root_y
place_at [find_inst u_clock_apb.u_select_inv] [expr {$east_x + 1.5}] $root_y

proc mux_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on [$inst getName]"
  }
  return $iterm
}

# Phase trunks to the slice muxes (B1 is the phase, A1 the core clock)
# The slices take the core clock from the core trunk below (one trunk for both), and their phases
# from a trunk each.
set clk_leaves [dict create]
set phase_leaves [dict create]
dict for {index slice} $slice_insts {
  set mux [find_inst "g_slice\\\[$index\\\].u_clock.u_mux"]
  dict set clk_leaves $index [list [mux_iterm $mux A1]]
  set phase [expr {($index + 8 - $slice_count) % 4}]
  dict set phase_leaves $phase $index [list [mux_iterm $mux B1]]
}
for {set phase 0} {$phase < 4} {incr phase} {
  set driver [find_inst u_phase.u_phase$phase]
  set phase_net [[$driver findITerm Y] getNet]
  set extras [dict create]
  if {$phase == 0} {
    set extras [dict create 0 [list [list $west_x $root_y [list [mux_iterm $west_mux B1]]]]]
  }
  build_trunk clock_ph$phase $phase_net [expr {1.2 * ($phase + 1)}] [expr {$core_y0 + 2.0 + 1.5 * $phase}] \
    [dict get $phase_leaves $phase] $extras
}

# The top's own registers
# The core clock's registers are shared out by place: those of each slice's stretch of the south band
# to a tap below the slice, those of its stretch of the north band to a tap above it, and those of
# the east region to a tap there. A riser in the channel beside each slice carries the clock up to
# the north tap, and a feed buffer drives the south tap. Each tap gets its own local tree.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc add_tap {name x y} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  place_at $inst [expr {$x - [um [$::trunk_master getWidth]] / 2}] $y
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::tap_nets $net
  incr ::buffer_count
  return $inst
}

set core_net [[$east_mux findITerm Y] getNet]
set west_net [[$west_mux findITerm Y] getNet]
set apb_net [[$apb_mux findITerm Y] getNet]
set core_loads [clock_loads $core_net]
set die_top [um [[$block getDieArea] yMax]]
set slice_top [um [[[dict get $slice_insts 0] getBBox] yMax]]
set tap_y [expr {$core_y0 + 7.0}]
set north_y [expr {$slice_top + 4.0}]
set tap_nets {}
set east_loads {}
set region_loads [dict create]
# Region of a cell: east, or a slice's stretch of the north or the south band
proc region_of {inst} {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x > $::row_end} {
    return east
  }
  set index [expr {max(0, min(7, int(floor(($x - [lindex $::slice_x0 0] + 5.0) / $::slice_pitch))))}]
  return "$index [expr {$y > $::slice_top - 1.0 ? "north" : "south"}]"
}

foreach iterm $core_loads {
  set region [region_of [$iterm getInst]]
  if {$region eq "east"} {
    lappend east_loads $iterm
  } else {
    dict lappend region_loads $region $iterm
  }
}
set core_tap_leaves [dict create]
for {set index 0} {$index < 8} {incr index} {
  set centre [expr {[lindex $slice_x0 $index] + $slice_pitch / 2 - 5.0}]
  set south [add_tap clock_core_tap$index $centre $tap_y]
  set south_riser [add_tap clock_core_feed$index [expr {$centre - 2.0}] $tap_y]
  set ::tap_nets [lrange $::tap_nets 0 end-1]
  [$south findITerm A] connect [[$south_riser findITerm Y] getNet]
  set leaf [list [$south_riser findITerm A]]
  if {[dict exists $region_loads "$index south"]} {
    foreach iterm [dict get $region_loads "$index south"] {
      move_iterm $iterm [[$south findITerm Y] getNet]
    }
  }
  if {[dict exists $region_loads "$index north"]} {
    # The riser climbs the channel east of the slice, a buffer every half slice pitch, since no
    # cell stands over the slice
    set channel_x [expr {[lindex $slice_x0 $index] + $slice_width + $channel_width / 2}]
    if {$index == 7} {
      set channel_x [expr {$row_end + 2.0}]
    }
    set riser [add_tap clock_core_riser$index $channel_x $tap_y]
    set ::tap_nets [lrange $::tap_nets 0 end-1]
    set riser_net [[$riser findITerm Y] getNet]
    set steps [expr {max(1, round(($north_y - $tap_y) / $segment_length))}]
    for {set step 1} {$step < $steps} {incr step} {
      set y [expr {$tap_y + ($north_y - $tap_y) * $step / double($steps)}]
      set riser_net [add_buffer clock_core_riser${index}_$step $channel_x $y $riser_net]
    }
    set north [add_tap clock_core_tap${index}n $channel_x $north_y]
    [$north findITerm A] connect $riser_net
    foreach iterm [dict get $region_loads "$index north"] {
      move_iterm $iterm [[$north findITerm Y] getNet]
    }
    lappend leaf [$riser findITerm A]
  }
  dict set core_tap_leaves $index $leaf
}
set east_tap [add_tap clock_core_tap_east [expr {$east_x - 3.0}] [expr {($core_y0 + $die_top) / 2}]]
foreach iterm $east_loads {
  move_iterm $iterm [[$east_tap findITerm Y] getNet]
}
puts [format "Core clock loads: %d in the east region, %s south and north by slice" [llength $east_loads] \
  [join [lmap key [lsort [dict keys $region_loads]] {format "%s:%d" [string map {" " ""} $key] [llength [dict get $region_loads $key]]}] " "]]

# The core trunk starts at a buffer behind the mux. From there a run of its own reaches the east
# region, whose deep local tree takes most of the slices' insertion by itself, and the trunk to the
# slice stretches starts at a root buffer, where the balance puts the delay that their shallow local
# trees lack.
# One trunk serves the slices too. Each slice mux takes the core clock at the same second split as
# its stretch's taps, and the west mux hangs off the first second split; the core trunk carries the
# core clock in func, and a slice or west mux selects that input in func alone, so each mux still
# passes the core clock in func and its phase in test. A path between a slice and the top's
# registers beside it then shares the trunk down to that split, where CRPR gives back the derate
# on it. On two trunks side by side (run top_route_6) such a path shared only the clock port, and
# the 5% derate cost it about 70 ps at SS and 40 ps at FF each way.
# The APB mux takes phase 0 from the end of the east run, beside it, since in test the core trunk
# carries phase 0: the APB's registers and the east region's then share the trunk down to that
# buffer in test (on run top_route_6 they shared only the phase counter's output, and 519 hold
# paths between them missed at FF in shift). In func the APB mux selects apb_clk.
set core_start_net [add_buffer clock_core_start $root_x [expr {$root_y + 2.0}] $core_net]
set east_net [add_run clock_core_east $root_x [expr {$east_x - 3.0}] $tap_y $core_start_net]
move_iterm [$east_tap findITerm A] $east_net
move_iterm [mux_iterm $apb_mux B1] $east_net
dict for {index iterms} $clk_leaves {
  dict set core_tap_leaves $index [concat [dict get $core_tap_leaves $index] $iterms]
}
build_trunk clock_core $core_start_net -2.0 [expr {$core_y0 + 8.5}] $core_tap_leaves \
  [dict create 0 [list [list $west_x $root_y [list [mux_iterm $west_mux A1]]]]]

# At each second split the core's own branches (the feeds and risers of two stretches) leave through
# a branch buffer, the slice muxes beside it directly: the delay that the core's registers need
# beyond the split to meet the slices' registers (the slices' own insertion, 255 ps at SS) then goes
# ahead of the branch buffer, shared by the two stretches, rather than on each feed and riser.
set branch_count 0
set split_nets [dict create]
dict for {index iterms} $clk_leaves {
  foreach iterm $iterms {
    dict set split_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
dict for {name net} $split_nets {
  set branch_loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^clock_core_(feed|riser)\d+$} [[$iterm getInst] getName]]} {
      lappend branch_loads $iterm
    }
  }
  if {$driver eq "" || ![llength $branch_loads]} {
    fail "no core branch at the split net $name"
  }
  set box [$driver getBBox]
  set branch_net [add_buffer clock_core_branch$branch_count [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [expr {[um [$box yMax]] + 1.0}] $net]
  foreach iterm $branch_loads {
    move_iterm $iterm $branch_net
  }
  incr branch_count
}
puts "Core branch buffers at the second splits: $branch_count"

# West and APB domains: a start buffer behind each mux, then a local tree
foreach {name net x} [list west $west_net [expr {$west_x + 4.0}] apb $apb_net [expr {$east_x + 4.0}]] {
  set loads [clock_loads $net]
  set start [odb::dbInst_create $block $trunk_master clock_${name}_start]
  place_at $start $x $root_y
  set start_net [odb::dbNet_create $block clock_${name}_start_net]
  $start_net setSigType CLOCK
  foreach iterm $loads {
    move_iterm $iterm $start_net
  }
  [$start findITerm A] connect $net
  [$start findITerm Y] connect $start_net
  lappend tap_nets $start_net
  incr buffer_count
}
puts "Trunk and tap buffers: $buffer_count"

# Clock gates drive a tree each, which the smallest gate takes over 200 ps to start, so every gate
# of the top is swapped to a strong one
set gate_master [$db findMaster $gate_cell]
if {$gate_master eq "NULL"} {
  fail "no clock gate $gate_cell"
}
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock gates swapped to $gate_cell: $swapped"

# Clock gates of the core clock
# A gate whose registers lie in more than one region gets a copy in each further region, placed
# among its registers there, with the same enable and test enable. Each gate and copy then takes
# the clock from a buffer of its own beside it, driven from its region's tap input. Tap nets then
# hold registers alone, which the tree builder takes whole (with a gate among them it splits the
# gates off to a clone of the tap, far away and with no tree), every gated tree stays inside one
# region, and a gate with its tree stands in for the tap and the ungated tree below it.
set region_taps [dict create east $east_tap]
for {set index 0} {$index < 8} {incr index} {
  dict set region_taps "$index south" [$block findInst clock_core_tap$index]
  set north [$block findInst clock_core_tap${index}n]
  if {$north ne "NULL"} {
    dict set region_taps "$index north" $north
  }
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

set core_gates {}
foreach net $tap_nets {
  if {![string match clock_core_tap* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend core_gates [$iterm getInst]
    }
  }
}
set gate_copies 0
set gate_feeds 0
foreach gate $core_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [clock_loads $gated_net] {
    set region [region_of [$iterm getInst]]
    if {![dict exists $region_taps $region]} {
      set region "[lindex $region 0] south"
    }
    dict lappend groups $region $iterm
  }
  set largest ""
  dict for {region iterms} $groups {
    if {$largest eq "" || [llength $iterms] > [llength [dict get $groups $largest]]} {
      set largest $region
    }
  }
  dict for {region iterms} $groups {
    if {$region eq $largest} {
      set member $gate
    } else {
      set member [odb::dbInst_create $block [$gate getMaster] [$gate getName]_region$gate_copies]
      foreach pin {ENA SE} {
        [$member findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$gated_net getName]_region$gate_copies]
      $copy_net setSigType CLOCK
      [$member findITerm GCLK] connect $copy_net
      foreach iterm $iterms {
        move_iterm $iterm $copy_net
      }
      incr gate_copies
    }
    lassign [centre_of $iterms] x y
    $member setLocation $x $y
    $member setPlacementStatus PLACED
    set tap [dict get $region_taps $region]
    set feed_net [add_buffer clock_gate_feed$gate_feeds [um $x] [um $y] [[$tap findITerm A] getNet]]
    set clock_pin [$member findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    $clock_pin connect $feed_net
    incr gate_feeds
  }
}

# The east region's gate feeds take their clock where its tap does, on the east run's last net,
# which starts at the band. With every feed on it, that net ran from the band up the whole region
# to some 24 loads: on release run 10 its far pins saw up to 0.53 ns of slew (limit 0.32 ns) and
# 100 to 180 ps of wire delay at every corner, which kept the east region's registers late at FF
# against the slices' (hold into the east archive at FF). A riser buffer at the centre of those
# loads now drives the tap and the feeds, and the east run's net reaches the riser and the APB mux.
set riser_loads {}
foreach iterm [$east_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $apb_mux} {
    lappend riser_loads $iterm
  }
}
if {![llength $riser_loads]} {
  fail "no loads on the east run's last net"
}
lassign [centre_of $riser_loads] riser_x riser_y
set riser_net [add_buffer clock_core_riser_east [um $riser_x] [um $riser_y] $east_net]
foreach iterm $riser_loads {
  move_iterm $iterm $riser_net
}
puts [format "East riser at %.1f %.1f um: %d loads" [um $riser_x] [um $riser_y] [llength $riser_loads]]
global_connect
puts "Clock gates of the core clock: [llength $core_gates], copies for further regions: $gate_copies, feeds: $gate_feeds"

# scan_clk meets the phase counter through a buffer, like every other port
set scan_clk_net [find_net scan_clk]
set ring_loads [clock_loads $scan_clk_net]
set ring_box [[[lindex $ring_loads 0] getInst] getBBox]
set ring_net [add_buffer clock_scan_clk [um [$ring_box xMin]] [um [$ring_box yMin]] $scan_clk_net]
foreach iterm $ring_loads {
  move_iterm $iterm $ring_net
}

# Local trees
# Each tap net gets its own tree, and so does each clock gate's output, since the builder only
# builds the nets it is given. Gated branches are balanced against their neighbours afterwards.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend gate_nets [$iterm getNet]
      }
    }
  }
}
set tree_nets [lmap net [concat $tap_nets $gate_nets] {$net getName}]
puts "Local trees: [llength $tap_nets] taps and [llength $gate_nets] clock gates: [join $tree_nets]"
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $tree_buffer -root_buf $tree_buffer \
  -sink_clustering_enable -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -apply_ndr none

# Clones of clock-path cells
# The tree builder may split a net that drives both gates and registers by cloning its driver. The
# SDC names the phase drivers and the clock muxes, so each clone is folded back into its original.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

set folded 0
foreach inst [$block getInsts] {
  if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> original_name]} {
    continue
  }
  set matched 0
  foreach pattern $clock_cells {
    if {[string match $pattern [string map {\\ {}} $original_name]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    fail "clone [$inst getName] has no original"
  }
  set clone_net [[output_iterm $inst] getNet]
  set original_net [[output_iterm $original] getNet]
  foreach iterm [$clone_net getITerms] {
    if {[$iterm isInputSignal]} {
      move_iterm $iterm $original_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clone_net
  incr folded
}
puts "Clock-path clones folded back: $folded"

detailed_placement
check_placement

save_stage tree
