# The checks of flow/eco_route.tcl, each seen to fail on a bad outcome of the router. The router is
# replaced by a procedure that gives one bad outcome (CASE), on the patched database of the build
# (build/zfe_top/eco_patched.odb), and the case passes only if the route ends in the check's own
# error. make eco-route-bad runs every case. The checker's cases (markers, checker_garbled,
# checker_missing) replace drt::check_drc too. The check on the held wires' total length has no case:
# the held wires are detached from their nets for the route, so no outcome of the router reaches
# them, and no bad input was found for it.
set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_root/flow/eco_route.tcl
set expected [dict create \
  wire_on_held {the router gave held net} \
  violations {violations remain} \
  no_count {no count of violations} \
  unrouted {has no wire after the route} \
  guides_lost {guides and have} \
  markers {spacing markers with a routed net} \
  checker_garbled {checker report line not understood} \
  checker_missing {the checker wrote no report}]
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
# The checker's cases run the check after the stage (flow/eco_route_check.tcl) on a list of one
# routed net, the first regular net of the database with guides, with the checker giving a corner
# spacing between that net and a supply net, a report with a line of another form, or no report
set routed_by_mock {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]]} {
    set routed_by_mock [list [$net getName]]
    break
  }
}
rename drt::check_drc real_check_drc
proc drt::check_drc {args} {
  set file [lindex $args [expr {[lsearch $args -output_file] + 1}]]
  switch $::case {
    markers {
      set out [open $file w]
      puts $out "violation type: Corner Spacing"
      puts $out "\tsrcs: net:[lindex $::routed_by_mock 0] net:VDD"
      puts $out "\tbbox = (1.0000, 1.0000) - (1.0180, 1.0080) on Layer M3"
      close $out
    }
    checker_garbled {
      set out [open $file w]
      puts $out "violation type: Corner Spacing"
      puts $out "\tsources: net:[lindex $::routed_by_mock 0]"
      close $out
    }
    checker_missing {
    }
    default {
      real_check_drc {*}$args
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
if {$case in {markers checker_garbled checker_missing}} {
  set routed_file [file tempfile path]
  puts $routed_file [lindex $routed_by_mock 0]
  close $routed_file
  set failed [catch {eco_route_check /tmp/route_bad_$case.check.rpt $path} message]
  file delete $path
} else {
  set failed [catch {eco_detailed_route /dev/null {} /dev/null} message]
}
if {$failed && [string match "*[dict get $expected $case]*" $message]} {
  puts "bad input $case: caught ($message)"
} else {
  error "bad input $case: not caught (failed=$failed: $message)"
}
