# Top fill, hand-off files, extracted timing and the GDS with the slices
source [file join [file dirname [info script]] setup.tcl]

define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
  foreach file [library_files $corner] {
    read_liberty -corner $corner $file
  }
  foreach file [macro_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
# The functional ECO finishes its own database with its own swaps
set finish_from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "routed_eco"}]
set trim_swaps [expr {[info exists ::env(TRIM_SWAPS)] ? $::env(TRIM_SWAPS) : "trim_swaps.txt"}]
read_db $build_dir/$finish_from.odb
source $flow_dir/clock_network.tcl
source $platform_dir/setRC.tcl

# Threshold-flavor swaps of the trim ECO (flow/top_trim_eco.tcl): same footprint and pins, so the
# routed wires stay as they are
set block [ord::get_db_block]
set swap_file [open $build_dir/$trim_swaps]
set swapped 0
while {[gets $swap_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split [string trim $line] " "]
  if {[llength $fields] != 2} {
    fail "$trim_swaps: cannot read line '$line'"
  }
  lassign $fields name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    fail "$trim_swaps: no instance $name or master $master_name"
  }
  if {![$inst swapMaster $master]} {
    fail "$trim_swaps: $name cannot take $master_name"
  }
  incr swapped
}
close $swap_file
puts "Trim ECO swaps applied: $swapped"

set report_dir $build_dir/reports
file mkdir $report_dir

# Fill every row gap; decaps are left out because they would go in after routing
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Wire ends that the database and the DEF read differently (flow/wire_ends.tcl)
source $flow_dir/wire_ends.tcl
puts "Wire ends made to read alike in the database and the DEF: [wire_ends_fix $block] nets"

# Hand-off files, written before extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Extracted timing at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_sdc $build_dir/final.sdc

set report [open $report_dir/final.metrics w]
proc metric {name value} {
  puts $::report "$name $value"
  puts "METRIC $name $value"
}
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  metric setup_wns_${corner}_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
  metric hold_wns_${corner}_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
metric setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

set cells 0
set cell_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
metric placed_cells $cells
metric cell_area_um2 [format %.1f $cell_area]
close $report

report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $report_dir/final.setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $report_dir/final.hold.rpt
report_clock_skew > $report_dir/final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.electrical.rpt

# GDS by KLayout from the DEF and the cell library's GDS. The technology's LEF paths count from the
# DEF's folder, so the .lyt is written with paths relative to it, or the signal vias go missing.
set gds_dir $build_dir/gds
file mkdir $gds_dir
file copy -force $platform_dir/lef/asap7_tech_1x_201209.lef $gds_dir/klayout_tech.lef
set cell_lefs [list $gds_dir/klayout_tech.lef]
foreach file [lrange [lef_files] 1 end] {
  lappend cell_lefs $file
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $gds_dir/klayout.lyt \
  --lef-files {*}$cell_lefs --reference-dir $build_dir --use-relative-paths >@ stdout 2>@ stderr

set cell_gds {}
foreach vt {L R SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend cell_gds $project_root/build/zfe_slice/final.gds
# fakeram_256x128 ships no layout and stays an empty cell
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$level -rd in_def=$build_dir/final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$build_dir/final.gds \
  -rd tech_file=$gds_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/gds.log
if {![file exists $build_dir/final.gds]} {
  fail "no GDS, see $build_dir/gds.log"
}
