# Slice outline from the placed area at the target utilization
source [file join [file dirname [info script]] setup.tcl]

load_netlist
set block [ord::get_db_block]

# Areas by query
set cell_area 0.0
set macro_area 0.0
set swap_growth 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set master_name [$master getName]
  if {[dict exists $scan_master_map $master_name]} {
    set scan_master [[ord::get_db] findMaster [dict get $scan_master_map $master_name]]
    set swap_growth [expr {$swap_growth + [um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
  }
}

set placed_area [expr {($cell_area + $swap_growth) * (1.0 + $routed_growth)}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]
# The height takes the coarse step, and the width then makes up the area
set core_height [snap_nearest [expr {sqrt($core_area * $aspect_ratio)}] $outline_step_y]
set core_width [snap_nearest [expr {$core_area / $core_height}] $outline_step_x]
puts [format "Netlist cells %.1f um2, scan growth %.1f um2, routed estimate %.1f um2, SRAMs %.1f um2" \
  $cell_area $swap_growth $placed_area $macro_area]
puts [format "Core %.3f x %.3f um (%.1f um2), utilization %.1f %%" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]

# Two SRAMs stack in each column, with a halo between them
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
set stack_height [expr {2 * $sram_height + 2 * $sram_halo}]
if {$core_height < $stack_height} {
  fail [format "core height %.2f um is under the %.2f um that two stacked SRAMs need" $core_height $stack_height]
}

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

save_stage floorplan
