# The checks of flow/eco_route.tcl, each seen to fail on a bad outcome of the router. The router is
# replaced by a procedure that gives one bad outcome (CASE), on the patched database of the build
# (build/zfe_top/eco_patched.odb), and the case passes only if the route ends in the check's own
# error. make eco-route-bad runs every case. The check on the held wires' total length has no case:
# the held wires are detached from their nets for the route, so no outcome of the router reaches
# them, and no bad input was found for it.
set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_root/flow/eco_route.tcl
set expected [dict create \
  wire_on_held {the router gave held net} \
  violations {violations remain} \
  no_count {no count of violations} \
  unrouted {has no wire after the route} \
  guides_lost {guides and have}]
set case $::env(CASE)
if {![dict exists $expected $case]} {
  error "unknown case $case"
}
read_db $project_root/build/zfe_top/eco_patched.odb
rename detailed_route real_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  switch $::case {
    wire_on_held {
      foreach net [$block getNets] {
        if {[$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getSWires]]} {
          odb::dbWire_create $net
          break
        }
      }
      puts "\[INFO DRT-0199\]   Number of violations = 0."
    }
    violations {
      puts "\[INFO DRT-0199\]   Number of violations = 3."
    }
    unrouted - guides_lost {
      puts "\[INFO DRT-0199\]   Number of violations = 0."
    }
  }
}
# A restore that drops the last guide of the first held net that has one
if {$case eq "guides_lost"} {
  rename eco_restore_guides real_restore_guides
  set dropped 0
  proc eco_restore_guides {net guides} {
    if {!$::dropped && [llength $guides]} {
      set guides [lrange $guides 0 end-1]
      set ::dropped 1
    }
    real_restore_guides $net $guides
  }
}
set failed [catch {eco_detailed_route /dev/null {}} message]
if {$failed && [string match "*[dict get $expected $case]*" $message]} {
  puts "bad input $case: caught ($message)"
} else {
  error "bad input $case: not caught (failed=$failed: $message)"
}
