# Flat setup and hold of zfe_top and its slices, one mode and one corner a session
# Run by scripts/timing/flat.py, which prepares FLAT_WORK and sets FLAT_MODE, FLAT_CORNER and FLAT_REPORT

source [file dirname [file normalize [info script]]]/flat_design.tcl
set report $::env(FLAT_REPORT)
set tag flat.$mode.$corner

proc metric {name value} {
  puts "METRIC $::tag.$name $value"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Timing
set setup_slack [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set setup_violators [sta::endpoint_violation_count max]
set hold_slack [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
set hold_violators [sta::endpoint_violation_count min]
puts "flat: timed ([elapsed])"

# Registers that no clock reaches leave their paths untimed.
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}

# Worst slack by where a path starts and ends, over the worst endpoints of every path group
set depth 20000
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $depth -endpoint_path_count 1] {
    set from [owner [get_property $path_end startpoint]]
    set to [owner [get_property $path_end endpoint]]
    if {$from eq "top" && $to eq "top"} {
      set kind "within the top"
    } elseif {$from eq $to} {
      set kind "within a slice"
    } elseif {$from eq "top"} {
      set kind "top to slice"
    } elseif {$to eq "top"} {
      set kind "slice to top"
    } else {
      set kind "slice to slice"
    }
    set slack [get_property $path_end slack]
    if {![info exists worst($side,$kind)] || $slack < $worst($side,$kind)} {
      set worst($side,$kind) $slack
      set worst_end($side,$kind) [get_full_name [get_property $path_end endpoint]]
    }
    if {$slack < 0} {
      incr violating($side,$kind)
    }
  }
}

# Report
set out [open $report w]
puts $out "Flat timing of zfe_top, mode $mode, corner $corner"
puts $out "Netlists: $work/slice.v (x [llength $slice_instances]), $work/top.v"
puts $out "Top wires: $top_wires"
if {$top_wires ne "extracted"} {
  puts $out "WARNING: the top's wires are $top_wires, not extracted. These figures are for development only."
}
puts $out ""
puts $out [format "%-8s %12s %14s %10s" check "worst (ps)" "TNS (ps)" violators]
puts $out [format "%-8s %12s %14s %10d" setup $setup_slack $setup_tns $setup_violators]
puts $out [format "%-8s %12s %14s %10d" hold $hold_slack $hold_tns $hold_violators]
puts $out ""
puts $out "By path, over the worst $depth endpoints of each path group (ps):"
puts $out [format "  %-16s %10s %6s %10s %6s" path setup viol hold viol]
set kinds {"within a slice" "within the top" "top to slice" "slice to top" "slice to slice"}
foreach kind $kinds {
  set cells {}
  foreach side {max min} {
    if {[info exists worst($side,$kind)]} {
      lappend cells [format %.1f $worst($side,$kind)] [expr {[info exists violating($side,$kind)] ? $violating($side,$kind) : 0}]
    } else {
      lappend cells - -
    }
  }
  puts $out [format "  %-16s %10s %6s %10s %6s" $kind {*}$cells]
}
puts $out "Worst endpoints (setup, hold):"
foreach kind $kinds {
  foreach side {max min} {
    if {[info exists worst_end($side,$kind)]} {
      puts $out [format "  %-16s %-5s %s" $kind [expr {$side eq "max" ? "setup" : "hold"}] $worst_end($side,$kind)]
    }
  }
}
puts $out ""
puts $out "Register clock pins without a clock: $unclocked"
puts $out "Drivers without full parasitics: [llength $missing]"
foreach entry [lrange $missing 0 49] {
  puts $out "  $entry"
}
if {[llength $missing] > 50} {
  puts $out "  ..."
}
puts $out ""
close $out

# Worst paths, a few per path group
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators \
  -max_count 20 -digits 1 >> $report
set out [open $report a]
puts $out ""
report_allowed $out
close $out
puts "flat: reported to $report ([elapsed])"

# Verdict
metric setup_slack_ps $setup_slack
metric setup_tns_ps $setup_tns
metric setup_violators $setup_violators
metric hold_slack_ps $hold_slack
metric hold_tns_ps $hold_tns
metric hold_violators $hold_violators
metric unclocked_registers $unclocked
metric unannotated_drivers [llength $missing]
metric session_s [format %.1f [expr {([clock milliseconds] - $session) / 1000.0}]]

set problems {}
if {$setup_slack < 0} {
  lappend problems "setup $setup_slack ps"
}
if {$hold_slack < 0} {
  lappend problems "hold $hold_slack ps"
}
if {$unclocked} {
  lappend problems "$unclocked register clock pins without a clock"
}
if {[llength $missing] && $top_wires ne "ideal"} {
  lappend problems "[llength $missing] drivers without full parasitics"
}
if {[llength $problems]} {
  puts "FLAT-FAIL $mode $corner: [join $problems {, }]"
  exit 1
}
puts "FLAT-PASS $mode $corner"
exit 0
