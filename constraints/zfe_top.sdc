# zfe_top timing constraints, in ps and fF

# Mode
# ZFE_MODE selects func, shift or capture. Unset, the file gives the flow every clock at once with
# test_mode and scan_en left free, so that the phase trees are built and shift paths get hold repair.
if {[info exists ::ZFE_MODE]} {
  set zfe_mode $::ZFE_MODE
} elseif {[info exists ::env(ZFE_MODE)]} {
  set zfe_mode $::env(ZFE_MODE)
} else {
  set zfe_mode flow
}
if {$zfe_mode ni {flow func shift capture}} {
  error "ZFE_MODE is $zfe_mode: use func, shift or capture, or leave it unset for the flow"
}
set zfe_test [expr {$zfe_mode in {shift capture}}]

set slices [llength [get_ports pix_valid]]
# Each hardened slice has five chains, and the top's own chains take the highest scan port bits
set slice_chains 5
set top_chains [expr {[llength [get_ports scan_in]] - $slice_chains * $slices}]

# Core and APB clocks
if {!$zfe_test} {
  create_clock -name clk -period 909 [get_ports clk]
  set_clock_uncertainty -setup 27.3 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]

  create_clock -name apb_clk -period 10000 [get_ports apb_clk]
  set_clock_uncertainty -setup 300 [get_clocks apb_clk]
  set_clock_uncertainty -hold 8 [get_clocks apb_clk]
} else {
  # Every clock mux selects its shift phase in test, so clk and apb_clk reach no register.
  set_case_analysis 0 [get_ports {clk apb_clk}]
}

# Scan clock and shift phases
# The ring is also clocked in func, where test_mode holds it cleared, so that its flops and the
# scan enable registers are not left without a clock.
create_clock -name scan_clk -period 1250 [get_ports scan_clk]
set_clock_uncertainty -setup 37.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The ring (q0 <= ~q1, q1 <= q0) divides scan_clk by four. Phases 0 and 1 are q0 and q1 through
# buffers and phases 2 and 3 the same through inverters, so each rises one scan_clk period after the
# one before. The clocks sit on these drivers, not on the ring flops, which the tree builder can't
# take as clock roots.
create_generated_clock -name shift_ph0 -source [get_ports scan_clk] -edges {1 5 9} [get_pins u_phase.u_phase0/Y]
# Phase 1 follows phase 0 by one scan_clk period.
create_generated_clock -name shift_ph1 -source [get_ports scan_clk] -edges {3 7 11} [get_pins u_phase.u_phase1/Y]
# Phase 2 is phase 0 inverted.
create_generated_clock -name shift_ph2 -source [get_ports scan_clk] -edges {5 9 13} [get_pins u_phase.u_phase2/Y]
# Phase 3 is phase 1 inverted.
create_generated_clock -name shift_ph3 -source [get_ports scan_clk] -edges {7 11 15} [get_pins u_phase.u_phase3/Y]
set phases [get_clocks {shift_ph0 shift_ph1 shift_ph2 shift_ph3}]
set_clock_uncertainty -setup 150 $phases
set_clock_uncertainty -hold 8 $phases

# Clock muxes, test mode and scan enable
if {$zfe_mode eq "func"} {
  # test_mode is tied low in functional operation: every mux selects clk or apb_clk and the ring
  # stays cleared.
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is low in functional operation, and each group's enable is gated by test_mode anyway.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$zfe_test} {
  # test_mode is tied high for the whole test: every mux selects its shift phase.
  set_case_analysis 1 [get_ports test_mode]
}
if {$zfe_mode eq "shift"} {
  # scan_en is high for the whole of a shift.
  set_case_analysis 1 [get_ports scan_en]
}
if {$zfe_mode eq "flow"} {
  # Behind the muxes a register sees clk or apb_clk in func and a phase in test, never both.
  set_clock_groups -logically_exclusive -group [get_clocks {clk apb_clk}] -group [get_clocks {scan_clk shift_ph*}]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets 10% on its delays and on its setup and hold checks.
set line_ram [get_lib_cells -quiet */fakeram_256x128]
if {[llength $line_ram]} {
  set_timing_derate -early 0.90 -cell_delay $line_ram
  set_timing_derate -late 1.10 -cell_delay $line_ram
  set_timing_derate -early 1.10 -cell_check $line_ram
  set_timing_derate -late 1.10 -cell_check $line_ram
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port groups
set pixel_inputs [get_ports {pix_valid pix_last pix_plane0 pix_plane1 pix_plane2}]
set fused_outputs [get_ports {fuse_valid fuse_pixel fuse_plane}]
set archive_inputs [get_ports {arc_in_valid arc_in_data}]
set archive_outputs [get_ports {arc_out_valid arc_out_data}]
set setpoint_outputs [get_ports {sp_valid sp_z sp_surface}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set scan_inputs [get_ports scan_in]
set scan_outputs [get_ports scan_out]

source /opt/signoff/sdc.tcl

# Functional port budgets
if {!$zfe_test} {
  set core_outside [at_mean_arrival clk]
  set apb_outside [at_mean_arrival apb_clk]

  set_input_delay {*}$core_outside -max 410 $pixel_inputs
  set_input_delay {*}$core_outside -min 0 $pixel_inputs
  set_output_delay {*}$core_outside -max 365 $fused_outputs
  set_output_delay {*}$core_outside -min 0 $fused_outputs

  set_input_delay {*}$core_outside -max 455 $archive_inputs
  set_input_delay {*}$core_outside -min 0 $archive_inputs
  set_output_delay {*}$core_outside -max 455 $archive_outputs
  set_output_delay {*}$core_outside -min 0 $archive_outputs

  set_output_delay {*}$core_outside -max 500 $setpoint_outputs
  set_output_delay {*}$core_outside -min 0 $setpoint_outputs

  set_input_delay {*}$apb_outside -max 4000 $apb_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_inputs
  set_output_delay {*}$apb_outside -max 4000 $apb_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_outputs

  # The chains carry no data in func, but the ports stay timed against clk with the pixel budgets.
  set_input_delay {*}$core_outside -max 410 $scan_inputs
  set_input_delay {*}$core_outside -min 0 $scan_inputs
  set_output_delay {*}$core_outside -max 365 $scan_outputs
  set_output_delay {*}$core_outside -min 0 $scan_outputs
}

# Test port budgets
# Each slice's pixel, fused-pixel and scan ports are timed against that slice's phase, and the
# top's own ports against phase 0, which clocks the top's registers in test.
if {$zfe_test} {
  for {set phase 0} {$phase < 4} {incr phase} {
    set phase_outside($phase) [at_mean_arrival shift_ph$phase]
  }

  set top_inputs [concat $archive_inputs $apb_inputs]
  set top_outputs [concat $archive_outputs $setpoint_outputs $apb_outputs]
  for {set chain 0} {$chain < $top_chains} {incr chain} {
    set bit [expr {$slice_chains * $slices + $chain}]
    lappend top_inputs {*}[get_ports scan_in\[$bit\]]
    lappend top_outputs {*}[get_ports scan_out\[$bit\]]
  }
  set_input_delay {*}$phase_outside(0) -max 2000 $top_inputs
  set_input_delay {*}$phase_outside(0) -min 0 $top_inputs
  set_output_delay {*}$phase_outside(0) -max 2000 $top_outputs
  set_output_delay {*}$phase_outside(0) -min 0 $top_outputs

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
    set_input_delay {*}$phase_outside($phase) -max 2000 $inputs
    set_input_delay {*}$phase_outside($phase) -min 0 $inputs
    set_output_delay {*}$phase_outside($phase) -max 2000 $outputs
    set_output_delay {*}$phase_outside($phase) -min 0 $outputs
  }
}

# scan_en is registered once on phase 0 before it fans out.
if {$zfe_mode eq "capture"} {
  set_input_delay {*}$phase_outside(0) -max 2000 [get_ports scan_en]
  set_input_delay {*}$phase_outside(0) -min 0 [get_ports scan_en]
} elseif {$zfe_mode eq "flow"} {
  set enable_outside [at_mean_arrival shift_ph0]
  set_input_delay {*}$enable_outside -max 2000 [get_ports scan_en]
  set_input_delay {*}$enable_outside -min 0 [get_ports scan_en]
}

# Asynchronous inputs
# rst_n and apb_rst_n are asynchronous and each enters a two-flop synchronizer. Bound them to one
# clk period so that the first stage sees them promptly, and drop hold, which has no edge to hold to.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# No hold check from the asynchronous resets.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

if {$zfe_mode eq "flow"} {
  # test_mode changes only while every clock is stopped, but it reaches every SE pin through the
  # scan enable gates. Bound it to one shift period, not one clk period, so that the flow does not
  # build a fast tree for a static signal, and drop hold.
  set_max_delay 5000 -ignore_clock_latency -from [get_ports test_mode]
  # No hold check from the static test_mode.
  set_false_path -hold -from [get_ports test_mode]
}

# APB and core crossings
# Configuration and status cross between apb_clk and clk by toggle handshakes through two-flop
# synchronizers, with the data held until the toggle has passed. Bound every path between the
# two clocks to one clk period and drop hold.
if {!$zfe_test} {
  set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
  # Core to APB: toggles and the held snapshot, bound as above.
  set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
  # No hold check between the asynchronous clocks.
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
  # No hold check between the asynchronous clocks, core to APB.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
}
