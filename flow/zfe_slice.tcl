# Slice settings, by stage

# Libraries and constraints (the flow reads the SDC with its mode unset)
proc macro_libraries {corner} {
  return {}
}

proc macro_lefs {} {
  return {}
}

set sdc_file $project_root/constraints/zfe_slice.sdc

# Floorplan
set utilization 0.54
set aspect_ratio 1.5
# Routed standard-cell area (taps, tree, hold and port buffers) over the scan-swapped netlist
# area: 2,534 um2 over 2,080 um2 in run slice_route_5
set routed_growth 0.22
set core_margin_x 0.864
set core_margin_y 2.16
# Outline steps keep the SRAM pins on M4/M5 tracks and the rows on the M2 pattern
set outline_step_x 0.432
set outline_step_y 2.16

# Macros
set sram_master fakeram_256x128
set sram_halo 1.08
set logic_share_west 0.5

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid: M6 straps, which are the pins, and M5 straps, each at its pitch per rail
set strap_pitch 5.4
set m5_pitch 2.7

# Pins: each group lists port patterns in order along its edge, and the logic region they face
set pin_layer_vertical M5
set pin_layer_horizontal M6
set pin_length 0.4
set pin_groups {
  south west  {pix_plane0* pix_plane1*}
  south east  {pix_plane2* pix_valid pix_last cfg_enable cfg_threshold* rst clk scan_en scan_in* scan_out*}
  north east  {fuse_valid fuse_pixel* fuse_plane* con_valid con_data*}
}

# Scan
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
set scan_chains 5
set scan_order strips
set scan_port_side south
set scan_enable_net scan_en
# Instances kept off the chains, and the synchronizer first stages that may not end one
set scan_excluded {}
set scan_no_end {*.meta*}

proc scan_port_bit {chain} {
  return $chain
}

# Placement
set place_density 0.62
set max_wire_length 200
set repair_tns 100
set fanout_tree_nets {scan_en rst}
set fanout_tree_limit 20
set fanout_tree_buffer BUFx4f_ASAP7_75t_L
