# Top settings, by stage

# Libraries and constraints: the slice by its abstract and timing model, the SDC with its mode unset
proc macro_libraries {corner} {
  return [list $::project_root/build/zfe_slice/zfe_slice_$corner.lib]
}

proc macro_lefs {} {
  return [list $::project_root/build/zfe_slice/zfe_slice.lef]
}

set sdc_file $project_root/constraints/zfe_top.sdc

# Floorplan
set slice_master zfe_slice
set channel_width 10.0
set band_height 10.0
set west_width 10.0
# The east region holds the shared logic at this density, sized from the scan-swapped netlist
set east_density 0.45
set placement_growth 0.10
set core_margin_x 0.864
set core_margin_y 2.16
set outline_step_x 0.432
set outline_step_y 2.16

# Macros
set slice_halo 1.08

# Clock trees
# Each slice clock mux sits this far below its slice, in the south band
set mux_band_offset 4.0
# Trunk buffers every half slice pitch, and the tree builder's buffer below the taps
set trunk_buffer BUFx12f_ASAP7_75t_L
set tree_buffer BUFx12f_ASAP7_75t_L
set gate_cell ICGx4_ASAP7_75t_L
# Clusters of up to 20 registers within 40 um keep the local trees two or three levels deep
set tree_cluster_size 20
set tree_cluster_diameter 40
# Cells on the clock paths that the SDC names, by pattern
set clock_cells {u_phase.u_phase* *u_clock*.u_mux *u_clock*.u_select_inv}

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set sram_halo $slice_halo

# Power grid: a 50 um bump array centred on the die, VDD and VSS in a checkerboard, pads 25 um
# square on M9. M8 and M9 straps at an eighth of the bump pitch per rail, M7 straps over
# everything, and M5/M6 straps for the cells around the slices.
set strap_pitch 5.4
set m5_pitch 2.7
set bump_pitch 50.0
set bump_pad 25.0
set top_strap_width 1.6
set top_strap_pitch 6.25
# M7 straps: width, pitch per rail, centre of the first (VSS) and step to its VDD partner
set m7_width 0.544
set m7_pitch 2.7
set m7_offset 1.0
set m7_rail_step 1.35

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M6
set pin_layer_east M4
set pin_length 0.4
set centre_pins {clk rst_n scan_clk scan_en test_mode}

# Scan: the ring, the scan_en retiming flops and the clock muxes stay off the chains, and the
# top's flops shift on phase 0
set scan_master_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_chains 7
set slice_chains 5
set scan_order fan
# The flops of one clock group run together within each half of a chain (flow/scan_stitch.tcl)
set scan_group_by_clock 1
set scan_port_side east
set scan_enable_net {group_scan_en\[0\]}
set scan_excluded {u_phase.*}
set scan_no_end {*.meta*}
# The top's scan ports are timed against clk in func, and a chain end on an APB flop would be a
# path between the clocks, bound to one clk period from the port
set scan_end_roots {u_clock_east.u_mux u_clock_west.u_mux}

# The top's chains take the highest scan port bits, above the slices' chains
proc scan_port_bit {chain} {
  set slices 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      incr slices
    }
  }
  return [expr {$::slice_chains * $slices + $chain}]
}

# Placement
set place_density 0.65
set max_wire_length 200
set repair_tns 20
set fanout_tree_nets {{group_scan_en\[0\]}}
set fanout_tree_limit 20
set fanout_tree_buffer BUFx4f_ASAP7_75t_L
set row_span_share 0.25
