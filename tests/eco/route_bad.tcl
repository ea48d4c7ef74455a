# The checks of flow/eco_route.tcl, each seen to fail on a bad outcome of the router. The router is
# replaced by a procedure that gives one bad outcome (CASE), on the patched database of the build
# (build/zfe_top/eco_patched.odb), and the case passes only if the route ends in the check's own
# error. make eco-route-bad runs every case. The checker's cases (markers, checker_garbled,
# checker_missing) replace drt::check_drc too. The router's stops (stop: DRT-1231 at a pin, which the
# stage adds to its list of stops and fails so that make runs it again; stop_again: DRT-1231 at a pin
# whose net it was routing) have cases of their own.
set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_root/flow/eco_route.tcl
set expected [dict create \
  violations {violations remain} \
  no_count {no count of violations} \
  unrouted {has no wire after the route} \
  wire_removed {the router removed the wire of} \
  stop {router stopped with DRT-1231 at} \
  stop_again {the router stopped again with DRT-1231} \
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
    violations {
      puts "\[INFO DRT-0199\]   Number of violations = 3."
    }
    unrouted {
      puts "\[INFO DRT-0199\]   Number of violations = 0."
    }
    wire_removed {
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          break
        }
      }
      puts "\[INFO DRT-0199\]   Number of violations = 0."
    }
    stop - stop_again {
      utl::error DRT 1231 "Pin $::stop_pin does not have access point"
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
# The pin of the router's stop: for stop, the first pin of the first routed net; for stop_again, the
# first of the project's router stops, whose net the stage routes again
set stops [file tempfile stops_path]
close $stops
if {$case eq "stop_again"} {
  set stop_pin [lindex [eco_route_stops $stops_path] 0]
} else {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]]} {
      set stop_pin [[lindex [$net getITerms] 0] getName]
      break
    }
  }
}
if {$case in {markers checker_garbled checker_missing}} {
  set routed_file [file tempfile path]
  puts $routed_file [lindex $routed_by_mock 0]
  close $routed_file
  set failed [catch {eco_route_check /tmp/route_bad_$case.check.rpt $path} message]
  file delete $path
} else {
  set failed [catch {eco_detailed_route /dev/null {} /dev/null $stops_path} message]
  if {$case eq "stop" && $failed && [lsearch -exact [eco_route_stops $stops_path] $stop_pin] < 0} {
    set message "the stop's pin is not in the list of stops: $message"
  }
}
file delete $stops_path
if {$failed && [string match "*[dict get $expected $case]*" $message]} {
  puts "bad input $case: caught ($message)"
} else {
  error "bad input $case: not caught (failed=$failed: $message)"
}
