# The wide-wire rule after the ECO's routes: the nets that the route left closer to a wide wire than
# the layer's spacing are routed again.
#
# Release run 8's top failed sign-off's LVS with three shorts, each between a net of the wide-wire
# rule (flow/top_route.tcl: M2 and M3 at twice the minimum width, M4 to M7 at three times) and a
# net that the ECO routed or moved, and the router's checker found none of them. Read from the
# final DEF with each wire at its drawn width (scripts/eco/wide_check.py), 24 nets lay closer to a
# wide wire than the layer's minimum spacing; on release 1.2's routed top, none (record
# eco_route_3). The cause lies in the router's view of the rule's wires:
# - No width of the rule is in the layers' width tables (LEF58_WIDTHTABLE), and the router models a
#   wire of the rule at the layer's own width, while the database, the DEF and the GDS draw it at
#   the rule's width. Its spacing to such a wire counts from an edge that lies half the width
#   difference inside the drawn one: 9 nm on M2 and M3, 24 nm on M4 and M5, 32 nm on M6 and M7.
#   With the rule's double spacing, as in the full route, that leaves the layer's minimum spacing
#   to the drawn edge. The ECO's route takes the rule to the layer's spacing (flow/eco_route.tcl),
#   and new wires came to lie 9 nm from M3 wires of the rule and on the edge of M4 and M5 ones.
# - The start's route gives a wire of the rule its last short pieces at a pin at the layer's width
#   (TAPER). Where the ECO's router wrote a kept net of the rule again with the same shapes, those
#   pieces came back at the rule's width: 36 nm wide on M2 where they had been 18, 9 nm from a
#   neighbour.
#
# This stage takes the hold stage's routed database, writes its DEF (WIDE_MODE=def) for the check,
# and routes again each net that the check lists (WIDE_MODE=route): with the rule's spacing kept on
# M3 to M7, where it leaves the minimum spacing to the drawn edge, and taken to the layer's on M2,
# since with the rule's double spacing on M2 the router counted 34 spacings that it could not clear
# (record eco_route_2). On M2 the offending shape, cut back to the layer's spacing from the
# router's view of the wide wire, is a routing obstruction for that route. make runs the check
# after each route, at most two routes, and the router's checker then runs on the saved database as
# after every route of the ECO (make's check_route), and this check once more after it.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_route.tcl

set wide_rule_name wide_wire

# One route of the given nets with the rule's spacing kept on M3 and up and the layer's on M2, and
# obstructions (layer x0 y0 x1 y1) for the route. Returns the nets whose wires the router changed.
proc wide_route {block to_route obstructions drc_report} {
  set before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set before [$net getName] [eco_wire_signature [$net getWire]]
    }
  }
  foreach name $to_route {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    dict unset before $name
  }
  set made {}
  foreach entry $obstructions {
    lassign $entry layer_name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend made [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  puts "wide wires: [llength $made] obstructions beside the wide wires for this route"
  set m2 [[ord::get_db_tech] findLayer M2]
  set rule_layers {}
  foreach rule [$block getNonDefaultRules] {
    set layer_rule [$rule getLayerRule $m2]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$m2 getSpacing]} {
      lappend rule_layers [list $layer_rule [$layer_rule getSpacing]]
      $layer_rule setSpacing [$m2 getSpacing]
    }
  }
  eco_clear_access $block
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set messages [utl::teeStringEnd]
  foreach entry $rule_layers {
    lassign $entry layer_rule spacing
    $layer_rule setSpacing $spacing
  }
  foreach obstruction $made {
    odb::dbObstruction_destroy $obstruction
  }
  if {$failed} {
    error "wide wires: the route stopped: $message"
  }
  set violations -1
  foreach line [split $messages "\n"] {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  if {$violations != 0} {
    error "wide wires: the route ended with $violations violations (see $drc_report)"
  }
  foreach name $to_route {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "wide wires: $name has no wire after the route"
    }
  }
  set moved {}
  dict for {name signature} $before {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      error "wide wires: the router removed the wire of $name"
    }
    if {[eco_wire_signature $wire] ne $signature} {
      lappend moved $name
    }
  }
  puts "wide wires: routed [llength $to_route] nets; the router changed the wires of [llength $moved] other nets"
  return $moved
}

# Writes a net's wire again from the check's statements (layer, taper, points as x y ext with "-"
# for none, then an optional VIA name or RECT x0 y0 x1 y1): each statement is a path of its own, as
# the router writes them, with the rule's layer rule unless it is tapered. The wire is then read back
# through the DEF writer's view (path count) and compared.
proc wide_retaper {block file} {
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  set count 0
  set i 0
  while {$i < [llength $lines]} {
    set line [lindex $lines $i]
    if {[lindex $line 0] ne "NET" || [llength $line] != 3} {
      error "wide wires: line not understood in $file: $line"
    }
    set name [lindex $line 1]
    set paths [lindex $line 2]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
      error "wide wires: $name is not a routed net of a non-default rule"
    }
    set rule [$net getNonDefaultRule]
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    for {set k 1} {$k <= $paths} {incr k} {
      set statement [lindex $lines [expr {$i + $k}]]
      set layer [[ord::get_db_tech] findLayer [lindex $statement 0]]
      if {$layer eq "NULL"} {
        error "wide wires: no layer in $file: $statement"
      }
      set layer_rule [$rule getLayerRule $layer]
      if {[lindex $statement 1] || $layer_rule eq "NULL"} {
        $encoder newPath $layer ROUTED
      } else {
        $encoder newPath $layer ROUTED $layer_rule
      }
      set rest [lrange $statement 2 end]
      while {[llength $rest] >= 3 && [string is integer -strict [lindex $rest 0]]} {
        lassign $rest x y ext
        if {$ext eq "-"} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $ext
        }
        set rest [lrange $rest 3 end]
      }
      if {[lindex $rest 0] eq "VIA"} {
        set via [[ord::get_db_tech] findVia [lindex $rest 1]]
        if {$via eq "NULL"} {
          error "wide wires: no technology via [lindex $rest 1] ($name)"
        }
        $encoder addTechVia $via
      } elseif {[lindex $rest 0] eq "RECT"} {
        $encoder addRect {*}[lrange $rest 1 4]
      } elseif {[llength $rest]} {
        error "wide wires: statement not understood in $file: $statement"
      }
    }
    $encoder end
    incr count
    incr i [expr {$paths + 1}]
  }
  puts "wide wires: $count nets of the rule written again with their tapers"
  return $count
}

set mode $::env(WIDE_MODE)
set name $::env(WIDE_DB)
read_db $build_dir/$name.odb
set block [ord::get_db_block]

if {$mode eq "def"} {
  write_def $build_dir/${name}_wide.def
  exit
}
if {$mode ne "repair"} {
  fail "wide wires: WIDE_MODE is def or repair, not $mode"
}

set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set lists $build_dir/${name}_wide
if {[catch {wide_retaper $block $lists.tapers} message]} {
  fail $message
}
set to_route {}
if {[file size $lists.nets]} {
  foreach net_name [eco_read_routed $lists.nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      fail "wide wires: $net_name is not a routed signal net"
    }
    lappend to_route $net_name
    puts "wide wires: routed again: $net_name"
  }
}
set moved {}
if {[llength $to_route]} {
  set strips {}
  set in [open $lists.strips]
  foreach line [split [string trim [read $in]] "\n"] {
    if {[llength $line] != 5} {
      fail "wide wires: line not understood in $lists.strips: $line"
    }
    lappend strips $line
  }
  close $in
  if {[catch {wide_route $block $to_route $strips $report_dir/${name}_wide.drc.rpt} moved]} {
    fail $moved
  }
}
if {[llength [$block getObstructions]]} {
  fail "wide wires: [llength [$block getObstructions]] obstructions left in the database"
}
if {![design_is_routed -verbose]} {
  fail "wide wires: unrouted nets remain after the route"
}
eco_write_routed $build_dir/${name}_nets.txt \
  [concat [eco_read_routed $build_dir/${name}_nets.txt] $to_route $moved]
global_connect
save_stage $name
