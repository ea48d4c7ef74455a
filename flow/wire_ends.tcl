# Wire ends that the database and the DEF read differently, made to read alike
#
# The ECO's router ended two wires with a point on a pin and, 3 nm further on the same line, a
# last point with extension 0 (in DEF: "( 645240 * ) ( 645237 * 0 )" on M2). The database cuts a
# wire into segments and extends each segment by half the width at both of its points, so its
# shape runs 9 nm past the next-to-last point, 6 nm beyond the wire's end. The DEF and the GDS
# written from it end the wire at the last point, as a path with extension 0 there. Sign-off's
# LVS compares the database with the GDS and found those 6 nm of M2 missing from the GDS, on both
# wires, on the first finished ECO of release 1.3 (a working build; release run 7 had the same two).
#
# Such a next-to-last point moves back along the line to half a width from the last point, so
# that every segment's extended shape ends at the last point: the database then reads the wire as
# the DEF and the GDS do, and the GDS does not change. The pin stays on the wire, which still
# covers the old point. A wire is re-encoded from its decoded operations; re-encoding all 27,692
# wires of that top without a move wrote a DEF equal byte for byte to the one written before.

# Re-encodes a wire from its decoded operations with one point moved (old junction id -> x y)
proc wire_ends_encode {wire ops moves} {
  set encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $encoder $wire
  set ids [dict create]
  # The decoder gives a branch's first point, where it leaves the junction, as a point of its
  # own, from a colinear mark; the encoder puts that mark in with the branch, so it is not added
  # again
  set branch_start 0
  set count [llength $ops]
  for {set k 0} {$k < $count} {incr k} {
    set op [lindex $ops $k]
    set kind [lindex $op 0]
    set next [lindex $ops [expr {$k + 1}]]
    set rule ""
    if {[lindex $next 0] eq "RULE"} {
      set rule [lindex $next 1]
    }
    switch $kind {
      PATH {
        lassign $op - layer type
        if {$rule ne ""} {
          odb::dbWireEncoder_newPath $encoder $layer $type $rule
        } else {
          odb::dbWireEncoder_newPath $encoder $layer $type
        }
      }
      JUNCTION {
        lassign $op - value type
        if {![dict exists $ids $value]} {
          error "wire ends: junction to unknown point $value"
        }
        # The branch's first point: a colinear mark with an extension goes in with the branch
        set first [lindex $ops [expr {$k + ($rule ne "" ? 2 : 1)}]]
        if {[lindex $first 0] eq "POINT_EXT" && [lindex $first 5]} {
          set ext [lindex $first 4]
          if {$rule ne ""} {
            odb::dbWireEncoder_newPathExt $encoder [dict get $ids $value] $ext $type $rule
          } else {
            odb::dbWireEncoder_newPathExt $encoder [dict get $ids $value] $ext $type
          }
        } elseif {$rule ne ""} {
          odb::dbWireEncoder_newPath $encoder [dict get $ids $value] $type $rule
        } else {
          odb::dbWireEncoder_newPath $encoder [dict get $ids $value] $type
        }
        set branch_start 1
        set branch_target [dict get $ids $value]
      }
      SHORT - VWIRE {
        lassign $op - value type layer
        if {![dict exists $ids $value]} {
          error "wire ends: junction to unknown point $value"
        }
        set command [expr {$kind eq "SHORT" ? "newPathShort" : "newPathVirtualWire"}]
        if {$rule ne ""} {
          odb::dbWireEncoder_$command $encoder [dict get $ids $value] $layer $type $rule
        } else {
          odb::dbWireEncoder_$command $encoder [dict get $ids $value] $layer $type
        }
        set branch_start 1
        set branch_target [dict get $ids $value]
      }
      RULE {
      }
      POINT - POINT_EXT {
        lassign $op - id x y ext
        if {$branch_start} {
          set branch_start 0
          if {[lindex $op 5]} {
            dict set ids $id $branch_target
            continue
          }
        }
        if {[dict exists $moves $id]} {
          lassign [dict get $moves $id] x y
        }
        if {$kind eq "POINT"} {
          dict set ids $id [odb::dbWireEncoder_addPoint $encoder $x $y]
        } else {
          dict set ids $id [odb::dbWireEncoder_addPoint $encoder $x $y $ext]
        }
      }
      VIA {
        lassign $op - id via
        dict set ids $id [odb::dbWireEncoder_addVia $encoder $via]
      }
      TECH_VIA {
        lassign $op - id via
        dict set ids $id [odb::dbWireEncoder_addTechVia $encoder $via]
      }
      RECT {
        lassign $op - x0 y0 x1 y1
        odb::dbWireEncoder_addRect $encoder $x0 $y0 $x1 $y1
      }
      ITERM {
        odb::dbWireEncoder_addITerm $encoder [lindex $op 1]
      }
      BTERM {
        odb::dbWireEncoder_addBTerm $encoder [lindex $op 1]
      }
      default {
        error "wire ends: cannot encode $kind"
      }
    }
  }
  odb::dbWireEncoder_end $encoder
  odb::delete_dbWireEncoder $encoder
}

# Decodes a wire into a list of operations
proc wire_ends_decode {wire} {
  set names [dict create]
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set names [set ::odb::dbWireDecoder_$name] $name
  }
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set ops {}
  while {1} {
    set kind [dict get $names [odb::dbWireDecoder_next $decoder]]
    switch $kind {
      END_DECODE {
        break
      }
      PATH {
        lappend ops [list PATH [odb::dbWireDecoder_getLayer $decoder] [odb::dbWireDecoder_getWireType $decoder]]
      }
      JUNCTION {
        lappend ops [list JUNCTION [odb::dbWireDecoder_getJunctionValue $decoder] \
          [odb::dbWireDecoder_getWireType $decoder] [odb::dbWireDecoder_getLayer $decoder]]
      }
      SHORT - VWIRE {
        lappend ops [list $kind [odb::dbWireDecoder_getJunctionValue $decoder] \
          [odb::dbWireDecoder_getWireType $decoder] [odb::dbWireDecoder_getLayer $decoder]]
      }
      RULE {
        lappend ops [list RULE [odb::dbWireDecoder_getRule $decoder]]
      }
      POINT {
        # A branch's first point is stored as a colinear mark (opcode 6, WOP_COLINEAR) at the
        # junction's place
        lassign [odb::dbWireDecoder_getPoint $decoder] x y
        set id [odb::dbWireDecoder_getJunctionId $decoder]
        lappend ops [list POINT $id $x $y 0 [expr {([$wire getOpcode $id] & 31) == 6}]]
      }
      POINT_EXT {
        lassign [odb::dbWireDecoder_getPoint_ext $decoder] x y ext
        set id [odb::dbWireDecoder_getJunctionId $decoder]
        lappend ops [list POINT_EXT $id $x $y $ext [expr {([$wire getOpcode $id] & 31) == 6}]]
      }
      VIA {
        lappend ops [list VIA [odb::dbWireDecoder_getJunctionId $decoder] [odb::dbWireDecoder_getVia $decoder] \
          {*}[odb::dbWireDecoder_getPoint $decoder]]
      }
      TECH_VIA {
        lappend ops [list TECH_VIA [odb::dbWireDecoder_getJunctionId $decoder] \
          [odb::dbWireDecoder_getTechVia $decoder] {*}[odb::dbWireDecoder_getPoint $decoder]]
      }
      RECT {
        # The decoder's getRect takes references, which Tcl does not give; the four offsets are
        # the operands at the rectangle's place in the wire's data
        set index [odb::dbWireDecoder_getJunctionId $decoder]
        set rect {}
        for {set k 0} {$k < 4} {incr k} {
          lappend rect [$wire getData [expr {$index + $k}]]
        }
        lappend ops [list RECT {*}$rect]
      }
      ITERM {
        lappend ops [list ITERM [odb::dbWireDecoder_getITerm $decoder]]
      }
      BTERM {
        lappend ops [list BTERM [odb::dbWireDecoder_getBTerm $decoder]]
      }
      default {
        odb::delete_dbWireDecoder $decoder
        error "wire ends: cannot decode $kind"
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $ops
}

# The moves for a wire: a point p1 with a point p0 before it and a last point p2 after it, all in
# one path and on one line, p2 with extension 0 and closer to p1 than half the layer's width
proc wire_ends_moves {ops} {
  set moves [dict create]
  set points {}
  set half 0
  set layer NULL
  foreach op $ops {
    switch [lindex $op 0] {
      PATH {
        set points {}
        set layer [lindex $op 1]
        set half [expr {[$layer getWidth] / 2}]
      }
      JUNCTION - SHORT - VWIRE {
        set points {}
        set layer [lindex $op 3]
        set half [expr {[$layer getWidth] / 2}]
      }
      VIA - TECH_VIA {
        # The path goes on from the via's point on the via's other layer
        lassign $op - id via x y
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set half [expr {[$layer getWidth] / 2}]
        set points [list [list VIA_POINT $id $x $y 0]]
      }
      POINT - POINT_EXT {
        lappend points $op
        if {[llength $points] >= 3 && [lindex $op 0] eq "POINT_EXT" && [lindex $op 4] == 0} {
          lassign [lrange $points end-2 end] p0 p1 p2
          lassign [lrange $p0 2 3] x0 y0
          lassign [lrange $p1 2 3] x1 y1
          lassign [lrange $p2 2 3] x2 y2
          set along_x [expr {$y0 == $y1 && $y1 == $y2}]
          set along_y [expr {$x0 == $x1 && $x1 == $x2}]
          if {$along_x || $along_y} {
            set a0 [expr {$along_x ? $x0 : $y0}]
            set a1 [expr {$along_x ? $x1 : $y1}]
            set a2 [expr {$along_x ? $x2 : $y2}]
            set step [expr {$a0 < $a2 ? -1 : 1}]
            set same_side [expr {($a1 - $a2) * $step > 0}]
            if {$same_side && abs($a1 - $a2) < $half && abs($a0 - $a2) > $half} {
              set a1 [expr {$a2 + $step * $half}]
              if {$along_x} {
                dict set moves [lindex $p1 1] [list $a1 $y1]
              } else {
                dict set moves [lindex $p1 1] [list $x1 $a1]
              }
            }
          }
        }
      }
    }
  }
  return $moves
}

proc wire_ends_fix {block} {
  set fixed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set ops [wire_ends_decode $wire]
    set moves [wire_ends_moves $ops]
    if {[dict size $moves] == 0} {
      continue
    }
    wire_ends_encode $wire $ops $moves
    if {[dict size [wire_ends_moves [wire_ends_decode $wire]]]} {
      error "wire ends: [$net getName] still has such an end after the move"
    }
    dict for {id point} $moves {
      puts "wire ends: [$net getName]: point $id moved to $point"
    }
    incr fixed
  }
  return $fixed
}
