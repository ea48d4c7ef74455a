# The clock network of the top, held against timing repair
# Setup repair treats the trunk and the tree buffers as part of the launch paths and swapped 18 of
# them to SLVT on run top_route_3, which moved whole branches by up to 90 ps after the balance. Every
# cell that drives a clock (trunk, delay and tree buffers, dummy loads, clock muxes, phase drivers,
# clock gates) is set dont_touch before repair; repair may still buffer the data nets around them.
# The hold is lifted again before global_connect, which skips held cells (ODB-0383), and so before
# each stage saves its database.
proc protect_clock_network {{hold 1}} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(clock_|clkbuf|clkload)} $name] || [regexp {u_clock[^.]*\.u_(mux|select_inv)$} $name]
        || [regexp {^u_phase\.u_phase\d$} $name]
        || [string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch $hold
      incr count
    }
  }
  puts "Clock network: $count cells [expr {$hold ? {held from} : {released for}}] repair"
  if {$count == 0} {
    puts "FLOW-ERROR no clock network cells found"
    exit 1
  }
}

# repair_design can't buffer a net with a held load (RSZ-3006 on a scan enable net with clock gate
# loads); it leaves clock nets alone, so the network is released for it and held again after.
proc release_clock_network {} {
  protect_clock_network 0
}

# Clock mux inputs in the flow's constraints
# The core trunk carries clk and, in test, phase 0, and the flow times every clock at once (the
# constraints leave test_mode free when no mode is set). The slice and west muxes take clk from
# that trunk on A1 and the APB mux takes phase 0 from it on B1 (flow/top_cts.tcl), so phase 0 would
# reach the slices of the other phases through A1, and clk the APB's registers through B1: the
# repair after the tree saw setup at -4.1 ns on APB paths timed against clk. Each of those inputs
# stops the clock that its mux never passes from it. Sign-off's modes hold test_mode, which selects
# one input of every mux, and need no stop.
if {[info procs read_sdc_constraints] eq ""} {
  rename read_constraints read_sdc_constraints
}
#
# The constraints give the ports' test budgets (against each phase's mean arrival) only in the
# shift and capture modes, so the flow's single mode timed the ports against clk and apb_clk alone,
# and neither repair nor the hold ECO saw the ports' hold in test: on run top_route_8 sign-off
# found 171 such misses at SS (apb_pwdata into the APB registers, pix_valid into slice 7), while
# func hold passed. The flow adds them beside the func budgets, as the constraints' test block
# sets them (top ports on phase 0, each slice's pixel, fused-pixel and scan ports on its phase).
proc add_test_port_budgets {} {
  set slices [llength [get_ports pix_valid]]
  set slice_chains 5
  set top_chains [expr {[llength [get_ports scan_in]] - $slice_chains * $slices}]
  for {set phase 0} {$phase < 4} {incr phase} {
    set outside($phase) [at_mean_arrival shift_ph$phase]
  }
  set top_inputs [get_ports {arc_in_valid arc_in_data apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
  set top_outputs [get_ports {arc_out_valid arc_out_data sp_valid sp_z sp_surface apb_prdata apb_pready apb_pslverr}]
  for {set chain 0} {$chain < $top_chains} {incr chain} {
    set bit [expr {$slice_chains * $slices + $chain}]
    lappend top_inputs {*}[get_ports scan_in\[$bit\]]
    lappend top_outputs {*}[get_ports scan_out\[$bit\]]
  }
  set_input_delay {*}$outside(0) -max 2000 -add_delay $top_inputs
  set_input_delay {*}$outside(0) -min 0 -add_delay $top_inputs
  set_output_delay {*}$outside(0) -max 2000 -add_delay $top_outputs
  set_output_delay {*}$outside(0) -min 0 -add_delay $top_outputs
  for {set slice 0} {$slice < $slices} {incr slice} {
    set phase [expr {($slice + 8 - $slices) % 4}]
    set inputs [get_ports [list pix_valid\[$slice\] pix_last\[$slice\]]]
    set outputs [get_ports [list fuse_valid\[$slice\] fuse_plane\[[expr {2 * $slice}]\] fuse_plane\[[expr {2 * $slice + 1}]\]]]
    for {set bit [expr {16 * $slice}]} {$bit < 16 * $slice + 16} {incr bit} {
      lappend inputs {*}[get_ports [list pix_plane0\[$bit\] pix_plane1\[$bit\] pix_plane2\[$bit\]]]
      lappend outputs {*}[get_ports fuse_pixel\[$bit\]]
    }
    for {set bit [expr {$slice_chains * $slice}]} {$bit < $slice_chains * ($slice + 1)} {incr bit} {
      lappend inputs {*}[get_ports scan_in\[$bit\]]
      lappend outputs {*}[get_ports scan_out\[$bit\]]
    }
    set_input_delay {*}$outside($phase) -max 2000 -add_delay $inputs
    set_input_delay {*}$outside($phase) -min 0 -add_delay $inputs
    set_output_delay {*}$outside($phase) -max 2000 -add_delay $outputs
    set_output_delay {*}$outside($phase) -min 0 -add_delay $outputs
  }
}

proc read_constraints {} {
  read_sdc_constraints
  if {![info exists ::ZFE_MODE] && ![info exists ::env(ZFE_MODE)]} {
    set_clock_sense -stop_propagation -clock [get_clocks shift_ph0] \
      [get_pins {g_slice*.u_clock.u_mux/A1 u_clock_west.u_mux/A1}]
    set_clock_sense -stop_propagation -clock [get_clocks clk] [get_pins u_clock_apb.u_mux/B1]
    if {$::level eq "zfe_top"} {
      add_test_port_budgets
    }
  }
}
