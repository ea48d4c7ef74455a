# Flow checks: every constraint matches, every endpoint is constrained, macros are legal and every
# supply pin reaches the grid
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(STAGE)
load_stage $stage
set block [ord::get_db_block]
set failures 0

proc failure {message} {
  puts "CHECK-FAIL $message"
  incr ::failures
}

# Constraints that match nothing
tee -variable sdc_log -quiet {read_constraints}
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $line]} {
    failure "constraint matches nothing: $line"
  }
}

# Unconstrained endpoints, unclocked registers, missing port delays, loops
tee -variable setup_log -quiet {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -loops -generated_clocks -multiple_clock
}
if {[string trim $setup_log] ne ""} {
  failure "check_setup:\n$setup_log"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, overlapping nothing
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    failure "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    failure "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    failure "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      failure "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  failure "no macro found"
}

# Supplies: every supply pin on a supply net, and the grid reaches every instance once legalized
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      failure "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
if {$stage ne "placed"} {
  detailed_placement
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    failure "power grid of $net_name: $message"
  }
}

if {$failures > 0} {
  puts "CHECK-FAIL $failures flow check(s) failed on $stage"
  exit 1
}
puts "Flow checks passed on $stage"
