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
proc eco_detailed_route {drc_report new_cells} {
  set block [ord::get_db_block]
  set cell_boxes {}
  foreach name $new_cells {
    set box [[$block findInst $name] getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set held {}
  set to_route {}
  set released {}
  set held_length 0
  set held_guides 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend to_route [$net getName]
      continue
    }
    if {[eco_wire_over_cells $wire $cell_boxes]} {
      odb::dbWire_destroy $wire
      lappend to_route [$net getName]
      lappend released [$net getName]
      continue
    }
    incr held_length [$wire length]
    set guides [eco_guides $net]
    incr held_guides [llength $guides]
    eco_hold_net $net $wire
    lappend held [list $net $wire $guides]
  }
  puts "ECO route: [llength $to_route] nets to route, [llength $released] of them with wires over a new\
    cell, [llength $held] routed nets held"
  foreach name $released {
    puts "ECO route: over a new cell: $name"
  }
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
  $net clearGuides
  $wire detach
  $net setSpecial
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
