# zfe_slice timing constraints, in ps and fF

# Mode
# ZFE_MODE selects func, shift or capture. Unset, the file gives the flow its functional clock and
# budgets with scan_en left free, so that shift paths get hold repair as well.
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

# Core clock
# The top feeds clk at 0.909 ns in func and the slice's shift phase (5 ns) in shift and capture.
if {!$zfe_test} {
  create_clock -name clk -period 909 [get_ports clk]
  set_clock_uncertainty -setup 27.3 [get_clocks clk]
} else {
  create_clock -name clk -period 5000 [get_ports clk]
  set_clock_uncertainty -setup 150 [get_clocks clk]
}
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
if {$zfe_mode eq "func"} {
  # The top ANDs every group's scan enable with test_mode, so the port is low in func.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$zfe_mode eq "shift"} {
  # scan_en is high for the whole of a shift.
  set_case_analysis 1 [get_ports scan_en]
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

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set pixel_inputs [get_ports {pix_valid pix_last pix_plane0 pix_plane1 pix_plane2}]
set fused_outputs [get_ports {fuse_valid fuse_pixel fuse_plane}]
set contrast_outputs [get_ports {con_valid con_data}]
set config_inputs [get_ports {cfg_enable cfg_threshold rst}]
set archive_inputs [get_ports {arc_in_valid arc_in_data}]
set archive_outputs [get_ports {arc_out_valid arc_out_data}]
set scan_inputs [get_ports {scan_in}]
set scan_outputs [get_ports {scan_out}]

# The delays come from the top's windows (specification, Timing budgets). At 909 ps less 27.3 ps of
# uncertainty a cycle has 881.7 ps. The first budgets took the top's side as an estimate; these are
# the ones measured on the routed top with the derates of both clock trees counted: pixels and scan
# in get the top's 410 ps outside plus 135 ps for its port buffer, band wire and clock offset, fused
# pixels and scan out 365 ps plus 90 ps, the contrast beats 600 ps for up to 950 um of repeated band
# wire to the top's pipeline registers, configuration and reset 580 ps from them, and the archive
# 475 ps a side. In shift and capture the top times the archive, beats, configuration and reset
# across adjacent phases, 1,250 ps apart, so those delays carry the other 3,750 ps of the 5 ns
# period; the archive hop to the next slice shares 1,250 - 150 ps of uncertainty between two slices
# and the channel, so each slice keeps 495 ps of it, and the pixel and scan inputs get the top's
# 2 ns plus 200 ps.
if {$zfe_test} {
  set pixel_delay 2200
  set fused_delay 2090
  set contrast_delay 4330
  set config_delay 4330
  set archive_delay 4355
  set scan_in_delay 2200
  set scan_out_delay 2090
} else {
  set pixel_delay 545
  set fused_delay 455
  set contrast_delay 600
  set config_delay 580
  set archive_delay 475
  set scan_in_delay 545
  set scan_out_delay 455
}

# Pixels in, fused pixels out
set_input_delay {*}$outside -max $pixel_delay $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max $fused_delay $fused_outputs
set_output_delay {*}$outside -min 0 $fused_outputs

# Contrast beats, configuration and reset from the top's pipelines
# The top's beat delay registers take their clock from a tap beside the slice, later than the
# slice's own registers: flat timing of run top_route_14 at func FF put their hold requirement up
# to 63 ps after the slice's mean register arrival. The contrast outputs therefore hold 60 ps past
# that reference (with the 8 ps of hold uncertainty, 5 ps past the latest of those registers), so
# that each slice pads its 17 beat outputs itself, where the hold-cell budget has room. The east
# archive's registers, behind the last slice alone, wait up to 81 ps; the top mends those.
set_output_delay {*}$outside -max $contrast_delay $contrast_outputs
set_output_delay {*}$outside -min -60 $contrast_outputs
set_input_delay {*}$outside -max $config_delay $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# Archive bus
set_input_delay {*}$outside -max $archive_delay $archive_inputs
set_input_delay {*}$outside -min 0 $archive_inputs
set_output_delay {*}$outside -max $archive_delay $archive_outputs
set_output_delay {*}$outside -min 0 $archive_outputs

# Scan ports
# In func the chains carry no data, but the ports stay timed against clk with the pixel budgets.
set_input_delay {*}$outside -max $scan_in_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_out_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# scan_en comes from the top's enable register of the slice's own phase and switches only in test.
# The flow times it against the functional clock just to size the enable tree, so it gets a short
# external delay there and leaves the slice about 680 ps for the tree and the SRAM enable gates.
if {$zfe_mode eq "capture"} {
  set_input_delay {*}$outside -max 2000 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
} elseif {$zfe_mode eq "flow"} {
  set_input_delay {*}$outside -max 200 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
