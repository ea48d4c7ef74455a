# SRAM columns, power grid and pins of the slice
source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# SRAMs by plane and by line (a south, b north)
set srams [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_plane\\?\[(\d)\\?\].*u_ram_([ab])} $name -> plane line]} {
    fail "macro $name is not a line-buffer SRAM"
  }
  dict set srams $plane $line $inst
}
if {[dict size $srams] != 3} {
  fail "expected SRAMs of three planes, found [dict keys $srams]"
}

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram_master_db getWidth]]
set sram_height [um [$sram_master_db getHeight]]

# Columns: plane 0 mirrored at the west edge, planes 1 and 2 facing west.
# Region west holds the logic of planes 0 and 1, region east that of plane 2 and the outputs.
set logic_width [expr {$core_x1 - $core_x0 - 3 * $sram_width}]
set column_x [dict create \
  0 $core_x0 \
  1 [snap_down [expr {$core_x0 + $sram_width + $logic_width * $logic_share_west}] $outline_step_x] \
  2 [expr {$core_x1 - $sram_width}]]
set column_orient {0 MY 1 R0 2 R0}
set line_y [dict create a $core_y0 b [expr {$core_y1 - $sram_height}]]

dict for {plane lines} $srams {
  dict for {line inst} $lines {
    place_macro -macro_name [$inst getName] \
      -location [list [dict get $column_x $plane] [dict get $line_y $line]] \
      -orientation [dict get $column_orient $plane] -exact
    $inst setPlacementStatus FIRM
  }
}

# Keep-out: rows end a halo away from every SRAM. Fragments narrower than a column go; the rows in
# the gap of the stacks cross the whole core and stay, for repeaters between the regions.
cut_rows -endcap_master $tap_master -halo_width_x $sram_halo -halo_width_y $sram_halo \
  -row_min_width [expr {$sram_width + 2 * $sram_halo + 1.0}]

set regions [dict create \
  west [list [expr {$core_x0 + $sram_width}] [dict get $column_x 1]] \
  east [list [expr {[dict get $column_x 1] + $sram_width}] [dict get $column_x 2]]]
puts "Logic regions: $regions"

# Power grid: M1/M2 rails, M5 and M6 straps, M6 pins, SRAM M4 pins joined from M5
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
# Rails that end at an SRAM halo are fed from one side only, and the tree buffers that tap the SRAM
# clocks sit right there: a strap pair just inside each such row end keeps their drop local.
set pair_width [expr {2 * 0.12 + 0.072}]
set regular_starts {}
for {set x [expr {$core_x0 + 0.3}]} {$x < $core_x1} {set x [expr {$x + $m5_pitch}]} {
  lappend regular_starts $x
}
dict for {name edges} $regions {
  lassign $edges region_x0 region_x1
  set row_x0 [expr {$region_x0 + $sram_halo}]
  set row_x1 [expr {$region_x1 - $sram_halo}]
  set west_gap 1e9
  set east_gap 1e9
  foreach x $regular_starts {
    if {$x >= $row_x0} {
      set west_gap [expr {min($west_gap, $x - $row_x0)}]
    }
    if {$x + $pair_width <= $row_x1} {
      set east_gap [expr {min($east_gap, $row_x1 - $x - $pair_width)}]
    }
  }
  set starts {}
  if {$west_gap > 1.0} {
    lappend starts [expr {$row_x0 + 0.2}]
  }
  if {$east_gap > 1.0} {
    lappend starts [expr {$row_x1 - 0.2 - $pair_width}]
  }
  foreach start $starts {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
      -offset [format %.3f [expr {$start - $core_x0}]] -number_of_straps 1
  }
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Supply strap extents on a layer, as intervals across the layer's direction
proc strap_intervals {layer_name margin} {
  set intervals {}
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
          lappend intervals [list [expr {[um [$box yMin]] - $margin}] [expr {[um [$box yMax]] + $margin}]]
        } else {
          lappend intervals [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box xMax]] + $margin}]]
        }
      }
    }
  }
  return $intervals
}

# Routing tracks of a layer between two coordinates, clear of the straps
proc free_tracks {layer_name low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set blocked [strap_intervals $layer_name [um [$layer getSpacing]]]
  set tracks {}
  foreach coord $coords {
    set position [um $coord]
    if {$position < $low || $position > $high} {
      continue
    }
    set clear 1
    foreach interval $blocked {
      if {$position + [um [$layer getWidth]] / 2 > [lindex $interval 0] && $position - [um [$layer getWidth]] / 2 < [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $position
    }
  }
  return $tracks
}

# Ports matching a list of patterns, in pattern order and bit order
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        regexp {\[(\d+)\]$} $name -> bit
        if {![info exists bit]} {
          set bit 0
        }
        lappend matched [list $name $bit]
        unset bit
      }
    }
    if {$matched eq ""} {
      fail "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 1 $matched] {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

# Spread names evenly over the available tracks
proc spread {names tracks} {
  set count [llength $names]
  set available [llength $tracks]
  if {$available < $count} {
    fail "$count pins need more than $available free tracks"
  }
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    set slot [expr {int(($index + 0.5) * $available / $count)}]
    lappend positions [lindex $tracks $slot]
  }
  return $positions
}

set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set vertical_width [um [[[ord::get_db_tech] findLayer $pin_layer_vertical] getWidth]]
set horizontal_width [um [[[ord::get_db_tech] findLayer $pin_layer_horizontal] getWidth]]

# South and north pins over their logic region
foreach {side region patterns} $pin_groups {
  lassign [dict get $regions $region] low high
  set names [ordered_ports $patterns]
  set tracks [free_tracks $pin_layer_vertical [expr {$low + 1.0}] [expr {$high - 1.0}]]
  set y [expr {$side eq "south" ? $pin_length / 2 : $die_y1 - $pin_length / 2}]
  foreach name $names x [spread $names $tracks] {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] \
      -pin_size [list $vertical_width $pin_length]
  }
}

# Archive bus: west inputs and east outputs at the same heights, over the whole height
set west_names [ordered_ports {arc_in_data*}]
set east_names [ordered_ports {arc_out_data*}]
set middle [expr {[llength $west_names] / 2}]
set west_names [linsert $west_names $middle arc_in_valid]
set east_names [linsert $east_names $middle arc_out_valid]
set tracks [free_tracks $pin_layer_horizontal [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]]
foreach west $west_names east $east_names y [spread $west_names $tracks] {
  place_pin -pin_name $west -layer $pin_layer_horizontal -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length $horizontal_width]
  place_pin -pin_name $east -layer $pin_layer_horizontal -location [list [expr {$die_x1 - $pin_length / 2}] $y] \
    -pin_size [list $pin_length $horizontal_width]
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    fail "port [$bterm getName] has no place"
  }
}

save_stage macros
