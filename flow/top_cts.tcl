# Top clock trees: the core clock and the four phases to the slice clock muxes, and the top's own trees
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

# Slice clock muxes
# The placer pulls every mux to the clock port, which would leave each slice at the end of its own
# long wire. Each mux and its select inverter go into the south band right below the slice's clock
# pin, so that both the core tree and the phase trees end at the slice.
set slice_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set slice_insts $index $inst
  }
}
dict for {index slice} $slice_insts {
  set pin_box [[$slice findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set band_y [expr {[[$slice getBBox] yMin] - [dbu $mux_band_offset]}]
  set mux [$block findInst "g_slice\\\[$index\\\].u_clock.u_mux"]
  set inverter [$block findInst "g_slice\\\[$index\\\].u_clock.u_select_inv"]
  if {$mux eq "NULL" || $inverter eq "NULL"} {
    fail "slice $index has no clock mux"
  }
  $mux setLocation [expr {$pin_x - [[$mux getMaster] getWidth] / 2}] $band_y
  $mux setPlacementStatus PLACED
  $inverter setLocation [expr {$pin_x - [[$mux getMaster] getWidth] / 2 - [[$inverter getMaster] getWidth]}] $band_y
  $inverter setPlacementStatus PLACED
}
detailed_placement

# Trees
# The tree builder balances each clock gate's subtree against the registers beside it; the slices
# and the phases are balanced afterwards.
set tree_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25 \
  -repair_clock_nets -apply_ndr none

# Clones of clock-path cells
# The tree builder splits a net that drives both gates and registers by cloning its driver, the
# phase drivers and clock muxes too. The SDC defines the phase clocks on the drivers' pins, so a
# slice behind a clone would get no clock in test: each clone is folded back into its original,
# which then drives both trees.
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
      $iterm disconnect
      $iterm connect $original_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clone_net
  incr folded
}
puts "Clock-path clones folded back: $folded"

detailed_placement

save_stage tree
