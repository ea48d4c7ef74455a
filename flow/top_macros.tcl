# Keep-outs, pins and the M1 to M9 power grid of the top
source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set slices $index $inst
  }
}
set last_slice [expr {[dict size $slices] - 1}]

# Rows end a halo away from every slice, and the channels keep no rows: the archive bus crosses
# them straight from slice to slice, and every other signal runs in the bands
cut_rows -endcap_master $tap_master -halo_width_x $slice_halo -halo_width_y $slice_halo
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {index inst} $slices {
    set next [expr {$index + 1}]
    if {![dict exists $slices $next]} {
      continue
    }
    if {[$box xMin] >= [[$inst getBBox] xMax] && [$box xMax] <= [[[dict get $slices $next] getBBox] xMin]} {
      odb::dbRow_destroy $row
      incr channel_rows
      break
    }
  }
}
puts "Removed $channel_rows rows from the channels"

# Power grid. Rails and M5/M6 straps feed the cells around the slices, M7 straps cross everything
# and meet the slices' M6 pins, and M8/M9 carry the supply from the bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set top_strap_spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_rail_step - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 and between M8 and M9 break the cut spacing of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# Pin of a top port at a point on the die edge
proc edge_pin {name layer x y side} {
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  if {$side in {south north}} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $::pin_length]
  } else {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $::pin_length $width]
  }
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# South and north: every port wired straight to a slice pin sits right below or above that pin
set half_length [expr {$pin_length / 2}]
set placed [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $slice_master} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set inst_box [[$iterm getInst] getBBox]
    if {[dbu $y] <= [$inst_box yMin] + [dbu 1.0]} {
      edge_pin [$bterm getName] $pin_layer_vertical $x $half_length south
      dict set placed [$bterm getName] 1
    } elseif {[dbu $y] >= [$inst_box yMax] - [dbu 1.0]} {
      edge_pin [$bterm getName] $pin_layer_vertical $x [expr {$die_y1 - $half_length}] north
      dict set placed [$bterm getName] 1
    }
    break
  }
}

# Archive bus: west inputs at the heights of slice 0's inputs, east outputs at those of the last
# slice's outputs, so the bus runs straight across the row
foreach {prefix index side x} [list arc_in_ 0 west $half_length arc_out_ $last_slice east [expr {$die_x1 - $half_length}]] {
  set inst [dict get $slices $index]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ${prefix}* $name]} {
      continue
    }
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
      fail "slice $index has no pin $name"
    }
    lassign [pin_centre $iterm] pin_x y
    edge_pin $name $pin_layer_horizontal $x $y $side
    dict set placed $name 1
  }
}

# Clock, reset and test inputs in the middle of the south edge, in the channel there
set middle [expr {[dict size $slices] / 2}]
set channel_x0 [um [[[dict get $slices [expr {$middle - 1}]] getBBox] xMax]]
set channel_x1 [um [[[dict get $slices $middle] getBBox] xMin]]
set vertical_grid [$block findTrackGrid [$tech findLayer $pin_layer_vertical]]
set tracks {}
foreach coord [$vertical_grid getGridX] {
  set x [um $coord]
  if {$x > $channel_x0 + 2.0 && $x < $channel_x1 - 2.0} {
    lappend tracks $x
  }
}
set step [expr {[llength $tracks] / ([llength $centre_pins] + 1)}]
set slot $step
foreach name $centre_pins {
  edge_pin $name $pin_layer_vertical [lindex $tracks $slot] $half_length south
  dict set placed $name 1
  incr slot $step
}

# Everything else on the east edge, spread over the height on its own layer
set east_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    lappend east_names [$bterm getName]
  }
}
set east_names [lsort -dictionary $east_names]
set horizontal_grid [$block findTrackGrid [$tech findLayer $pin_layer_east]]
set tracks {}
foreach coord [$horizontal_grid getGridY] {
  set y [um $coord]
  if {$y > [um [[$block getCoreArea] yMin]] + 1.0 && $y < [um [[$block getCoreArea] yMax]] - 1.0} {
    lappend tracks $y
  }
}
set count [llength $east_names]
for {set index 0} {$index < $count} {incr index} {
  set y [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
  edge_pin [lindex $east_names $index] $pin_layer_east [expr {$die_x1 - $half_length}] $y east
}
puts "Pins: [dict size $placed] at slices and in the centre, $count more on the east edge"

save_stage macros
