# Detailed routing of an ECO, sourced by the patch and the hold stage: the nets without wires are
# routed, and every other routed net keeps its wires as they are, except a net whose wire on M1 or
# M2 runs over a cell that the ECO placed or resized.
#
# The router alone does not do that. Given the routed top with the changed nets' wires removed, it
# rips up untouched nets near its violations and then stopped with DRT-1231 on pins of nets that
# the ECO did not change (u_collector.g_slice[3].word[89]$_DFF_P_/SE in its third iteration, 30
# minutes in, on both rebuilds of release run 6; with that net routed as part of the patch, on
# u_reduce.chain[29]$_DFF_P_/D); a second route in the same session read 8,446 violations in its
# first pass and moved wires beyond the patch. So each routed net is held for the route: its
# wire's shapes are copied into special wiring, which the router takes as fixed shapes of that net
# and never rips up, its guides are cleared, and its wire is detached (the router removed the
# wires of the held nets when they stayed attached). After the route the special wiring goes, each
# held net is regular again, and its own wire and guides are put back on it. The guides must come
# back: the next ECO route releases nets from this database too, and the router leaves a net
# without guides unrouted (on the first trial without them, the hold stage's route ended with
# _00315_, released over a hold cell, without a wire).
#
# The patch puts its cells in free sites, over which the start's M1 and M2 wires may run: held,
# such a wire covers the new cell's pins. On a trial on the patch of release run 6 with only the
# changed nets routed, the router ended after nine iterations with 77 violations, all beside the
# new cells (53 of them shorts on M2). With the nets whose M1 or M2
# wires cross a new cell's outline routed again too (185 nets on that patch) it ended with none,
# after five iterations and 10 minutes at 4 threads.
#
# With the pin access that the start's database keeps, the router crashed when it wrote its own
# (in odb::dbITerm::setAccessPoint, after routing); eco_clear_access removes it first, and the
# router's own pin access replaces it.
#
# The router's count is not the last word. After the stage the router's checker (drt::check_drc)
# runs over the routed nets' region in a session of its own (eco_route_check,
# flow/eco_route_check.tcl), and the ECO fails on any marker that names a net that it routed.
proc eco_detailed_route {drc_report new_cells routed_file} {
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
  eco_route_round $drc_report $to_route
  eco_write_routed $routed_file $to_route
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
# in which the held nets are special wiring, and counted 4 markers on the working build's patch
# where a new session counted 139 on the saved database). Fails on any marker that names a net
# the ECO routed.
#
# Routing the markers' nets again did not work out on the working build (record eco_route_1):
# with both nets of each marker routed again inside guides drawn from their old wires, the rest
# held as above, the router's first pass counted 1,103 violations and its third pass stopped with
# DRT-1231 on a held net's pin far from the patch (u_collector.g_slice[3].word[89]$_DFF_P_/SE, the
# pin of release run 6's stop); with only the markers' routed nets routed again (78) and every
# other net held, with no net held, or with held nets left regular without guides, the route
# stopped on the same pin. So the check fails, and the ECO stops there.
proc eco_route_check {report routed_file} {
  set routed [eco_read_routed $routed_file]
  set markers [eco_spacing_markers $report $routed]
  foreach marker $markers {
    lassign $marker type layer nets
    puts "ECO route check: marker: $type on $layer, [join $nets {, }]"
  }
  if {[llength $markers]} {
    error "ECO route: [llength $markers] spacing markers with a routed net (see $report)"
  }
  puts "ECO route check: no checker marker names a net that the ECO routed"
}

# One route of the nets in to_route (which have no wires), with every other routed net held.
# The router's own count of violations is checked, and so is each net's wire afterwards.
#
# The router does not see every spacing rule against a held wire. On release run 7 it ended the
# patch's route with 0 violations, and its checker (drt::check_drc) then found 77 corner spacings
# beside the patch in the saved database, and sign-off's routing check 91 violations, each with a
# net that the ECO had routed. A trial route of that database with every net regular (no net held)
# did not see them either: in its first two iterations it counted 1 corner spacing in the whole
# top. A check of the saved database of release run 7 with the markers' held nets made special
# as the route holds them counted 22 corner spacings where the same check of the database as saved
# counted 77 (record eco_route_1): the router and its checker do not apply the corner spacing rule
# against special wiring, which is how this route holds a net. So the checker runs after the
# stage (eco_route_check).
proc eco_route_round {drc_report to_route} {
  set block [ord::get_db_block]
  set routing [dict create]
  foreach name $to_route {
    dict set routing $name 1
  }
  set held {}
  set ::eco_held_patches 0
  set held_length 0
  set held_guides 0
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
    incr held_length [$wire length]
    set guides [eco_guides $net]
    incr held_guides [llength $guides]
    eco_hold_net $net $wire
    lappend held [list $net $wire $guides]
  }
  puts "ECO route: [llength $to_route] nets to route, [llength $held] routed nets held with\
    $::eco_held_patches router patches"
  eco_clear_access $block

  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set messages [utl::teeStringEnd]

  # The held nets become regular again, with the wires that they kept
  set length 0
  set guide_count 0
  foreach entry $held {
    lassign $entry net wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "ECO route: the router gave held net [$net getName] a wire"
    }
    $wire attach $net
    incr length [$wire length]
    eco_restore_guides $net $guides
    incr guide_count [llength [$net getGuides]]
  }
  if {$length != $held_length} {
    error "ECO route: the held nets' wire data changed from $held_length to $length"
  }
  if {$guide_count != $held_guides} {
    error "ECO route: the held nets had $held_guides guides and have $guide_count after the route"
  }
  if {$failed} {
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
  foreach name $to_route {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      error "ECO route: $name has no wire after the route"
    }
  }
}

# The checker's markers that name a net the ECO routed, each as {type layer nets}. The checker runs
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
    } elseif {[regexp {^\s+bbox = .* on Layer (\S+)$} $line -> layer]} {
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
        lappend markers [list $type $layer $nets]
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

# A net's route guides, each as its layer, via layer, box and flags
proc eco_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}

proc eco_restore_guides {net guides} {
  $net clearGuides
  foreach entry $guides {
    lassign $entry layer via_layer x0 y0 x1 y1 congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

# Special wiring for a routed net: one box for each segment and one via at each via of its wire
proc eco_hold_net {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $path_iterator $wire
  while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[odb::dbShape_isVia $shape]} {
        lassign [odb::dbShape_getViaXY $shape] x y
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
          [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
      }
    }
  }
  odb::delete_dbWirePathItr $path_iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  # The patches too: the router's model of a held net is its special wiring, and without them the
  # router's own check of the patch's route in the same session counted 4 markers, where the checker
  # counted 139 on the saved database (117 naming a routed net), mostly corner spacings
  foreach patch [eco_wire_patches $wire] {
    lassign $patch layer x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    incr ::eco_held_patches
  }
  $net clearGuides
  $wire detach
  $net setSpecial
}

# The router's patches (RECT) of a wire as boxes in the block's coordinates, {layer x0 y0 x1 y1}.
# A patch is stored as offsets from the wire's current point, and dbWirePathItr leaves it out.
proc eco_wire_patches {wire} {
  set names [dict create]
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set names [set ::odb::dbWireDecoder_$name] $name
  }
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set points [dict create]
  set layer ""
  set x 0
  set y 0
  set patches {}
  while {1} {
    set kind [dict get $names [odb::dbWireDecoder_next $decoder]]
    switch $kind {
      END_DECODE { break }
      PATH { set layer [odb::dbWireDecoder_getLayer $decoder] }
      JUNCTION - SHORT - VWIRE {
        set layer [odb::dbWireDecoder_getLayer $decoder]
        lassign [dict get $points [odb::dbWireDecoder_getJunctionValue $decoder]] x y
      }
      POINT {
        lassign [odb::dbWireDecoder_getPoint $decoder] x y
        dict set points [odb::dbWireDecoder_getJunctionId $decoder] [list $x $y]
      }
      POINT_EXT {
        lassign [odb::dbWireDecoder_getPoint_ext $decoder] x y
        dict set points [odb::dbWireDecoder_getJunctionId $decoder] [list $x $y]
      }
      VIA - TECH_VIA {
        if {$kind eq "VIA"} { set via [odb::dbWireDecoder_getVia $decoder] } else { set via [odb::dbWireDecoder_getTechVia $decoder] }
        lassign [odb::dbWireDecoder_getPoint $decoder] x y
        dict set points [odb::dbWireDecoder_getJunctionId $decoder] [list $x $y]
        set layer [odb::dbWireDecoder_getLayer $decoder]
      }
      RECT {
        set index [odb::dbWireDecoder_getJunctionId $decoder]
        set d {}
        for {set k 0} {$k < 4} {incr k} { lappend d [$wire getData [expr {$index + $k}]] }
        lassign $d dx0 dy0 dx1 dy1
        lappend patches [list [odb::dbWireDecoder_getLayer $decoder] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
      default {}
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $patches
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
