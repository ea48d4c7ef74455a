# Setup, hold and design figures of a placed stage, with ideal clocks and placement parasitics
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
load_stage $stage
read_constraints
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/$stage.metrics w]

proc metric {name value} {
  puts $::report "$name $value"
  puts "METRIC $name $value"
}

metric setup_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]
metric setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
metric hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]
metric setup_violations [sta::endpoint_violation_count max]

# Cells and their area without taps, as sign-off counts them; utilization counts taps and macros
set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
metric placed_cells $cells
metric tap_cells $taps
metric cell_area_um2 [format %.1f $cell_area]
metric macro_area_um2 [format %.1f $macro_area]
metric core_area_um2 [format %.1f $core_area]
metric utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report

report_checks -path_delay max -group_path_count 20 -format end > $report_dir/$stage.setup_end.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt
