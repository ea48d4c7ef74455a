# Flat zfe_top in OpenSTA: both netlists, every parasitic file, one corner and one mode

set script_dir [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $script_dir]]
set work $::env(FLAT_WORK)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_wires $::env(FLAT_TOP_WIRES)
set session [clock milliseconds]

proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::session) / 1000.0}]]
}

# Libraries
# library_files in the flow's setup lists the kit's NLDM views and the SRAM's for a corner.
set ::env(LEVEL) zfe_top
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source $project_root/flow/setup.tcl

proc fail {message} {
  puts "FLAT-ERROR $message"
  exit 1
}

suppress_msg 1212
foreach file [library_files $corner] {
  if {![file exists $file]} {
    fail "no library $file"
  }
  read_liberty $file
}
puts "flat: libraries read ([elapsed])"

# Netlists
foreach file [list $work/slice.v $work/top.v] {
  if {![file exists $file]} {
    fail "no netlist $file"
  }
  read_verilog $file
}
if {![link_design -no_black_boxes zfe_top]} {
  fail "zfe_top does not link"
}
set slice_instances {}
foreach name [split [string trim [read [open $work/instances.txt]]] \n] {
  set instance [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "zfe_slice"} {
    fail "no slice instance $name"
  }
  lappend slice_instances $name
}
puts "flat: linked, [llength $slice_instances] slices ([elapsed])"

# The slice instance that holds a pin, or top
proc owner {pin} {
  set name [get_full_name $pin]
  foreach instance $::slice_instances {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

# Parasitics
# The slice's port nets were joined to the top's nets, so the slice file carries only inner nets.
foreach name $slice_instances {
  read_spef -path [string map {[ \\[ ] \\]} $name] $work/slice_inner.spef
}
if {$top_wires eq "ideal"} {
  puts "flat: WARNING the top's wires are ideal, no top parasitics read"
} else {
  read_spef $work/top_joined.spef
}
puts "flat: parasitics read, top wires $top_wires ([elapsed])"

# Constraints
# The SDC's port budgets need the propagated tree, which is there once clock_tree_built is set.
# They count from the register whose clock comes nearest the mean clock arrival
# (at_mean_arrival of /opt/signoff/sdc.tcl, which the SDC sources). Sign-off times the top with
# each slice as a macro, whose registers that helper leaves out, so the mean is the top's own
# registers'. This session sees the slices' 24,744 registers as well, and the helper would take a
# slice register at the mean of all (run top_route_14 at FF: a reference some 25 ps from
# sign-off's, and every path from a port moved by that). So each time the SDC sources the
# helper, its register list is filtered to the top's own registers, and the reference pins chosen
# are printed beside sign-off's rule.
rename source ::flat_source
proc source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
    if {[info commands ::clock_arrival::flat_latencies_all] ne ""} {
      rename ::clock_arrival::flat_latencies_all ""
    }
    rename ::clock_arrival::latencies ::clock_arrival::flat_latencies_all
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::flat_latencies_all $skip] {
        dict for {pin corners} $pins {
          if {[owner $pin] eq "top"} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  }
  return $result
}
set ::ZFE_MODE $mode
set ::clock_tree_built 1
read_sdc $project_root/constraints/zfe_top.sdc
rename source ""
rename ::flat_source source
set_propagated_clock [all_clocks]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    if {[owner $::clock_arrival::chosen($key)] ne "top"} {
      fail "port reference of $clock is $pin, inside a slice"
    }
    puts "flat: ports of $clock count from $pin, the top's register nearest its mean arrival"
  }
} else {
  fail "the SDC chose no port reference"
}
puts "flat: constraints read, mode $mode ([elapsed])"

# Annotation
# A driver may go without parasitics only where the layout has no wire for it: an unconnected
# output (the tree's dummy loads) or a net that the DEF shows unrouted (dangling buffers and tie
# cells). Without extracted top wires, a top net without loads is accepted too.
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORT).annotation
set unrouted [dict create]
foreach name [split [read [open $work/unrouted_nets.txt]] \n] {
  if {$name ne ""} {
    dict set unrouted $name 1
  }
}
set missing {}
set allowed {}
set section ""
foreach line [split [read [open $::env(FLAT_REPORT).annotation]] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$section ne "none" || [llength $pin] != 1} {
    lappend missing "$section $name"
    continue
  }
  set reasons {}
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend reasons "tie cell"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    lappend reasons "output unconnected"
  } else {
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend reasons "no load"
    }
    if {[dict exists $unrouted [string map {\\ ""} [get_full_name $net]]]} {
      lappend reasons "no wire"
    } elseif {$top_wires ne "extracted" && [lsearch $reasons "no load"] >= 0} {
      lappend reasons "top wires not extracted"
    } else {
      lappend missing "none $name (its net is not among the nets without wire)"
      continue
    }
  }
  lappend allowed [list $name [join $reasons {, }]]
}
puts "flat: [llength $missing] drivers without full parasitics, [llength $allowed] without wire ([elapsed])"

# Drivers left aside, by reason, for the report
proc report_allowed {out} {
  set count [dict create]
  foreach entry $::allowed {
    dict incr count [lindex $entry 1]
  }
  puts $out "Drivers without parasitics and without wire in the layout: [llength $::allowed]"
  dict for {reason number} $count {
    puts $out [format "  %6d  %s" $number $reason]
  }
  foreach entry $::allowed {
    puts $out [format "  %-50s %s" {*}$entry]
  }
}
