# Detailed routing of an ECO, sourced by the patch and the hold stage. The nets without wires are
# routed, and so are the nets whose wire on M1 or M2 runs over a cell that the ECO placed or
# resized, and the nets of the pins listed as router stops (below). The router sees every other net
# as the regular, routed net that it is, and may move a neighbour's wire where its spacing rules
# ask for it; the neighbours whose wires changed are counted, listed and checked with the routed
# nets.
#
# The patch puts its cells in free sites, over which the start's M1 and M2 wires may run: such a
# wire covers the new cell's pins. On a trial on the patch of release run 6 with only the changed
# nets routed, the router ended after nine iterations with 77 violations, all beside the new cells
# (53 of them shorts on M2). With the nets whose M1 or M2 wires cross a new cell's outline routed
# again too (185 nets on that patch) it ended with none.
#
# Up to release run 7 every other routed net was held for the route as special wiring, which the
# router never rips up. The router and its checker do not apply the corner spacing rule against
# special wiring: the route passed with no violation, and sign-off's routing check found 91, each
# between a net that the ECO routed and a held one (record eco_route_1). So no net is held now.
#
# Router stops: a route on the patched top stopped in its third iteration with DRT-1231 (a pin
# without access point) on the pin of a net that the ECO did not change, far from the patch
# (u_collector.g_slice[3].word[89]$_DFF_P_/SE on the working build and on both rebuilds of release
# run 6), although the router's pin access gives that pin the same preferred access point as the
# start's database holds. With that net's wire removed too, the next route stopped in the same way
# on u_reduce.chain[29]$_DFF_P_/D, and with both removed it went on (record eco_route_2). The pins
# of flow/eco_route_stops.txt have their nets routed again on every build; a stop on another pin
# is added to the stage's own list in the build folder (stops_file), the stage fails, and make
# runs it again (at most three times).
#
# With the pin access that the start's database keeps, the router crashed when it wrote its own
# (in odb::dbITerm::setAccessPoint, after routing); eco_clear_access removes it first, and the
# router's own pin access replaces it.
#
# The router's count is not the last word. After the stage the router's checker (drt::check_drc)
# runs over the routed nets' region in a session of its own (eco_route_check,
# flow/eco_route_check.tcl), and the ECO fails on any marker that names a net that it routed or
# moved.
set ::eco_route_dir [file dirname [file normalize [info script]]]

proc eco_detailed_route {drc_report new_cells routed_file stops_file} {
  set block [ord::get_db_block]
  set cell_boxes {}
  foreach name $new_cells {
    set box [[$block findInst $name] getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set to_route {}
  set released {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend to_route [$net getName]
    } elseif {[eco_wire_over_cells $wire $cell_boxes]} {
      odb::dbWire_destroy $wire
      lappend to_route [$net getName]
      lappend released [$net getName]
    }
  }
  puts "ECO route: [llength $to_route] nets without wires, [llength $released] of them with wires over a\
    new cell"
  foreach name $released {
    puts "ECO route: over a new cell: $name"
  }
  foreach pin [eco_route_stops $stops_file] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      puts "ECO route: router stop $pin: no such pin in this top"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "ECO route: router stop $pin has no signal net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend to_route [$net getName]
    }
    puts "ECO route: router stop $pin: net [$net getName] routed again"
  }
  set to_route [lsort -unique $to_route]
  set moved [eco_route_round $drc_report $to_route $stops_file]
  eco_write_routed $routed_file [concat $to_route $moved]
}

# The pins where the router stopped: the project's list (flow/eco_route_stops.txt, one pin a line,
# # comments) and the build's (stops_file, written by eco_route_round)
proc eco_route_stops {stops_file} {
  set pins {}
  foreach file [list [file join $::eco_route_dir eco_route_stops.txt] $stops_file] {
    if {![file exists $file]} {
      continue
    }
    set in [open $file]
    foreach line [split [read $in] "\n"] {
      set line [string trim $line]
      if {$line ne "" && ![string match "#*" $line]} {
        lappend pins $line
      }
    }
    close $in
  }
  return [lsort -unique $pins]
}

# The list of nets that the ECO's stage routed, which the checker reads
proc eco_write_routed {file names} {
  set out [open $file w]
  foreach name [lsort -unique $names] {
    puts $out $name
  }
  close $out
}

proc eco_read_routed {file} {
  if {![file exists $file]} {
    error "ECO route: no list of routed nets ($file)"
  }
  set in [open $file]
  set names [split [string trim [read $in]] "\n"]
  close $in
  if {![llength $names]} {
    error "ECO route: the list of routed nets is empty ($file)"
  }
  return $names
}

# The router's checker on a database that an ECO stage routed and saved (flow/eco_route_check.tcl
# runs it in a session of its own: in the routing session the checker read the router's own data,
# in which the nets then held were special wiring, and counted 4 markers on the working build's
# patch where a new session counted 139 on the saved database). Fails on any marker that names a
# net the ECO routed or the router moved. With recheck_file, the markers' signal nets are listed
# there and their layers and boxes in its .boxes twin, for a route of their own
# (flow/eco_reroute.tcl).
proc eco_route_check {report routed_file {recheck_file ""}} {
  set routed [eco_read_routed $routed_file]
  set markers [eco_spacing_markers $report $routed]
  set nets {}
  set boxes {}
  foreach marker $markers {
    lassign $marker type layer marker_nets box
    puts "ECO route check: marker: $type on $layer, [join $marker_nets {, }]"
    lappend boxes "$layer [join $box { }]"
    foreach name $marker_nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $name
      }
    }
  }
  if {[llength $markers]} {
    # The markers' signal nets, for a route of their own (flow/eco_reroute.tcl)
    if {$recheck_file ne ""} {
      eco_write_routed $recheck_file $nets
      eco_write_routed [file rootname $recheck_file].boxes $boxes
    }
    error "ECO route: [llength $markers] spacing markers with a routed net (see $report)"
  }
  puts "ECO route check: no checker marker names a net that the ECO routed"
}

# One route of the nets in to_route (which have no wires); every other net keeps its wire unless
# the router moves it. The router's own count of violations is checked, and so is each routed net's
# wire afterwards. Returns the other nets whose wires the router changed (compared by wire length,
# entry count and four sampled entries before and after). A stop on DRT-1231 adds its pin to
# stops_file and fails.
proc eco_route_round {drc_report to_route stops_file} {
  set block [ord::get_db_block]
  set routing [dict create]
  foreach name $to_route {
    dict set routing $name 1
  }
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {![dict exists $routing [$net getName]]} {
        dict set routing [$net getName] 1
        lappend to_route [$net getName]
      }
      continue
    }
    if {[dict exists $routing [$net getName]]} {
      error "ECO route: [$net getName] is to be routed but has a wire"
    }
    dict set before [$net getName] [eco_wire_signature $wire]
  }
  puts "ECO route: [llength $to_route] nets to route, [dict size $before] routed nets kept"
  # The wide-wire rule (flow/top_route.tcl) keeps its widths for the route, and its spacing falls to
  # the layer's own until the route ends. With the rule's double spacing the router counted 34
  # metal spacings on M2 from its fourth iteration to its tenth on the working build, each between a
  # kept net of the rule (tree and crossing nets that the ECO did not change) and a supply rail, a
  # cell or another net, and could not clear them; the checker counts none of them. With the rule
  # taken off the kept nets instead, the router moved all 22 of them (record eco_route_2).
  set rule_layers {}
  foreach rule [$block getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
        lappend rule_layers [list $layer_rule [$layer_rule getSpacing]]
        $layer_rule setSpacing [$layer getSpacing]
      }
    }
  }
  puts "ECO route: [llength $rule_layers] layers of the non-default rules at the layer's spacing for\
    the route"
  eco_clear_access $block

  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set messages [utl::teeStringEnd]
  foreach entry $rule_layers {
    lassign $entry layer_rule spacing
    $layer_rule setSpacing $spacing
  }
  if {$failed} {
    if {[regexp {Pin (\S+) does not have access point} $messages -> pin]} {
      if {[lsearch -exact [eco_route_stops $stops_file] $pin] >= 0} {
        error "ECO route: the router stopped again with DRT-1231 at $pin, whose net it was routing"
      }
      set out [open $stops_file a]
      puts $out $pin
      close $out
      error "ECO route: router stopped with DRT-1231 at $pin, added to $stops_file"
    }
    error "ECO route: $message"
  }
  # The router's last count of violations, which the DRC report lists
  set violations -1
  foreach line [split $messages "\n"] {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  if {$violations < 0} {
    error "ECO route: no count of violations in the router's messages"
  }
  puts "ECO route: $violations violations after the last iteration"
  if {$violations > 0} {
    error "ECO route: $violations violations remain (see $drc_report)"
  }
  set moved {}
  dict for {name signature} $before {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      error "ECO route: the router removed the wire of $name"
    }
    if {[eco_wire_signature $wire] ne $signature} {
      lappend moved $name
    }
  }
  foreach name $to_route {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      error "ECO route: $name has no wire after the route"
    }
  }
  puts "ECO route: the router moved the wires of [llength $moved] other nets"
  foreach name $moved {
    set rule [[$block findNet $name] getNonDefaultRule]
    puts "ECO route: moved: $name[expr {$rule ne "NULL" ? " (rule [$rule getName])" : ""}]"
  }
  return $moved
}

proc eco_wire_signature {wire} {
  set count [$wire count]
  set data {}
  foreach index [list 0 [expr {$count / 3}] [expr {2 * $count / 3}] [expr {$count - 1}]] {
    if {$index >= 0 && $index < $count} {
      lappend data [$wire getData $index]
    }
  }
  return [list [$wire length] $count $data]
}

# The checker's markers that name a net the ECO routed, each as {type layer nets box}, the box in
# database units. The checker runs
# over the box of the routed nets' guides and 1 um round it; markers that name none of them are
# the start's own (34 in the east region of the rebuilt release 1.2 top, whose sign-off passes).
# A line of the report that is not understood is an error, and so is a missing report.
proc eco_spacing_markers {report routed_names} {
  set block [ord::get_db_block]
  set routed [dict create]
  set x0 {}
  foreach name $routed_names {
    dict set routed $name 1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
  }
  if {$x0 eq ""} {
    error "ECO route: the routed nets have no guides to bound the check"
  }
  set margin [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set box [list [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
    [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
  file delete $report
  set t [clock seconds]
  drt::check_drc -box $box -output_file $report
  puts "ECO route: checker over [join $box { }] took [expr {[clock seconds] - $t}] s"
  if {![file exists $report]} {
    error "ECO route: the checker wrote no report ($report)"
  }
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set markers {}
  set total 0
  set type ""
  set nets {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      incr total
      set nets {}
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources] " "] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
      $line -> bx0 by0 bx1 by1 layer]} {
      if {$type eq ""} {
        error "ECO route: checker report line without a type: $line"
      }
      set ours 0
      foreach name $nets {
        if {[dict exists $routed $name]} {
          set ours 1
        }
      }
      if {$ours} {
        set units [$block getDbUnitsPerMicron]
        lappend markers [list $type $layer $nets [list [expr {round($bx0 * $units)}] \
          [expr {round($by0 * $units)}] [expr {round($bx1 * $units)}] [expr {round($by1 * $units)}]]]
      }
      set type ""
    } else {
      error "ECO route: checker report line not understood: $line"
    }
  }
  puts "ECO route: the checker found $total markers, [llength $markers] with a routed net"
  return $markers
}

# Whether a wire has a shape on M1 or M2, or a via to them, over one of the cells' boxes
proc eco_wire_over_cells {wire cell_boxes} {
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $path_iterator $wire
  set over 0
  while {!$over && [odb::dbWirePathItr_getNextPath $path_iterator $path]} {
    while {!$over && [odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[odb::dbShape_getTechLayer $shape] getName]
      }
      if {$layer ne "M1" && $layer ne "M2"} {
        continue
      }
      set x0 [odb::dbShape_xMin $shape]
      set y0 [odb::dbShape_yMin $shape]
      set x1 [odb::dbShape_xMax $shape]
      set y1 [odb::dbShape_yMax $shape]
      foreach box $cell_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          set over 1
          break
        }
      }
    }
  }
  odb::delete_dbWirePathItr $path_iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $over
}

# The pin access that the database keeps from the start's route: with it, the router crashed
# while writing its own (in odb::dbITerm::setAccessPoint, after routing). Its own pin access
# replaces it.
proc eco_clear_access {block} {
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  set masters [dict create]
  set indices [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    dict set indices [$inst getPinAccessIdx] 1
  }
  dict for {name master} $masters {
    foreach index [dict keys $indices] {
      $master clearPinAccess $index
    }
  }
}
