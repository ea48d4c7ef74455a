# Top outline: the slices in a row with channels, bands north and south, the archive register at
# the west end and the shared logic at the east end
source [file join [file dirname [info script]] setup.tcl]

load_netlist
set block [ord::get_db_block]

# Slices and the top's own cells by query
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [um [$slice getWidth]]
set slice_height [um [$slice getHeight]]
set slices 0
set cell_area 0.0
set swap_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $slice_master} {
    incr slices
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_master_map [$master getName]]} {
    set scan_master [[ord::get_db] findMaster [dict get $scan_master_map [$master getName]]]
    set swap_growth [expr {$swap_growth + [um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
  }
}
set placed_area [expr {($cell_area + $swap_growth) * (1.0 + $placement_growth)}]

# Slice origins sit on a grid common to the M4 to M7 tracks, so their pins meet the top's tracks
set slice_grid 0.192
set slice_pitch [snap_down [expr {$slice_width + $channel_width}] $slice_grid]
set slice_y [snap_up [expr {$core_margin_y + $band_height}] $slice_grid]
set core_top [snap_up [expr {$slice_y + $slice_height + $band_height}] $outline_step_y]
set core_height [expr {$core_top - $core_margin_y}]
set slice_x0 [snap_up [expr {$core_margin_x + $west_width}] $slice_grid]
set row_end [expr {$slice_x0 + ($slices - 1) * $slice_pitch + $slice_width}]
set east_width [expr {$placed_area / ($east_density * $core_height)}]
set core_right [snap_up [expr {$row_end + $east_width}] $outline_step_x]

puts [format "%d slices of %.3f x %.3f um at a pitch of %.3f um (channel %.3f um)" \
  $slices $slice_width $slice_height $slice_pitch [expr {$slice_pitch - $slice_width}]]
puts [format "Top cells %.1f um2, scan growth %.1f um2, placed estimate %.1f um2, east region %.1f um" \
  $cell_area $swap_growth $placed_area [expr {$core_right - $row_end}]]

set die_width [expr {$core_right + $core_margin_x}]
set die_height [expr {$core_top + $core_margin_y}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# The row of slices, slice k at the k-th place from the west, all at R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    fail "slice [$inst getName] has no index"
  }
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$slice_x0 + $index * $slice_pitch}] $slice_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

save_stage floorplan
