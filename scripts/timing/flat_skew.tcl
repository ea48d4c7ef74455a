# Flat clock skew of zfe_top and its slices: clk in func, each shift phase in shift
# Run by scripts/timing/flat.py, which prepares FLAT_WORK and sets FLAT_MODE, FLAT_CORNER and FLAT_REPORT

source [file dirname [file normalize [info script]]]/flat_design.tcl
set report $::env(FLAT_REPORT)
set tag skew.$mode.$corner
set limit 100.0
set slices [llength $slice_instances]

proc metric {name value} {
  puts "METRIC $::tag.$name $value"
}

# Arrival of the rising edge at a register's clock pin, in ps after the clock's own edge, midway
# between the early and late analysis so that the OCV derates cancel. Returns {clock {arrival path}}.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      dict lappend times($clock) $side $time
      set chosen($clock) $path
    }
    $paths finish
  }
  foreach clock [array names times] {
    set early [tcl::mathfunc::min {*}[dict get $times($clock) min]]
    set late [tcl::mathfunc::max {*}[dict get $times($clock) max]]
    dict set found $clock [list [sta::time_sta_ui [expr {($early + $late) / 2}]] $chosen($clock)]
  }
  return $found
}

# The clock mux that a clock path passes last, named without the tree builder's clone prefix. The
# path's pins run from the register back to the clock's source, so that is the first mux found:
# the core clock reaches a slice's mux through the core mux (one core trunk), and the slice's own
# mux is the one that counts.
proc clock_mux {path} {
  foreach pin [$path pins] {
    if {[regexp {^(?:clone_\d+_)?(.*u_clock\w*)\.u_mux/Y$} [get_full_name $pin] -> name]} {
      return $name
    }
  }
  return ""
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register clock pins and their arrivals
sta::worst_slack_cmd max
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
set registers [all_registers -edge_triggered -clock_pins]
array set members {}
set problems {}
set unclocked {}
foreach pin $registers {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
    continue
  }
  set found [arrivals $pin]
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set where [owner $pin]
  dict for {clock entry} $found {
    lassign $entry arrival path
    lappend members($clock) [list [get_full_name $pin] $where [clock_mux $path] $arrival]
  }
}
puts "flat: [llength $registers] register clock pins, [llength $unclocked] without a propagated clock ([elapsed])"

set out [open $report w]
puts $out "Flat clock skew of zfe_top, mode $mode, corner $corner"
puts $out "Top wires: $top_wires"
if {$top_wires ne "extracted"} {
  puts $out "WARNING: the top's wires are $top_wires, not extracted. These figures are for development only."
}
puts $out "Arrivals are of the rising edge at each register's clock pin, midway between early and late, in ps."
puts $out "SRAM clock pins are left out of every spread and reported as offsets."
puts $out "Registers with a designed clock offset (cfg_enable's early clock, useful skew) are left out of the spreads and reported as offsets."
puts $out ""

# Registers with a designed early clock (useful skew), as flow/top_balance.tcl lists them in
# early_clock_registers: cfg_enable's register takes its clock ahead of the east region's tap,
# since it drives the enables of the collector's clock gates. They are reported apart, by their
# offset from their domain's mean, and each pattern must match a register.
# Registers whose clock pin is driven by a delay cell of the useful skew (clock_skew_N, placed by
# flow/useful_skew.tcl) have a designed offset too, and are reported apart in the same way.
set early_clock_patterns {u_config_cross.cfg_enable*}
set pattern_found 0
proc useful_skew_register {name} {
  if {[catch {get_pins $name} pin] || ![llength $pin]} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match clock_skew_* [get_full_name [get_cells -of_objects $driver]]]} {
      return 1
    }
  }
  return 0
}
proc split_early {entries} {
  set balanced {}
  set early {}
  foreach entry $entries {
    set matched 0
    foreach pattern $::early_clock_patterns {
      if {[string match $pattern [lindex $entry 0]]} {
        set matched 1
        incr ::pattern_found
      }
    }
    if {!$matched && [lindex $entry 1] eq "top" && [useful_skew_register [lindex $entry 0]]} {
      set matched 1
    }
    if {$matched} {
      lappend early $entry
    } else {
      lappend balanced $entry
    }
  }
  return [list $balanced $early]
}
set early_offsets {}
set early_found 0
proc report_early {clock balanced early} {
  set arrivals [lmap entry $balanced {lindex $entry 3}]
  foreach entry $early {
    lappend ::early_offsets [list $clock [lindex $entry 0] [expr {[mean $arrivals] - [lindex $entry 3]}]]
    incr ::early_found
  }
}

# One domain: its spread, and its registers grouped by owner and clock mux
proc report_domain {out clock entries} {
  set values {}
  foreach entry $entries {
    lappend values [lindex $entry 3]
    dict lappend groups "[lindex $entry 1] [lindex $entry 2]" [lindex $entry 3]
  }
  puts $out [format "%-10s %6d registers, arrival %7.1f to %7.1f, mean %7.1f, spread %6.1f" \
    $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [mean $values] [spread $values]]
  puts $out [format "  %-22s %-22s %6s %8s %8s %8s %7s" owner "clock mux" count min max mean spread]
  foreach key [lsort -dictionary [dict keys $groups]] {
    set group [dict get $groups $key]
    lassign $key where mux
    puts $out [format "  %-22s %-22s %6d %8.1f %8.1f %8.1f %7.1f" $where [expr {$mux eq "" ? "-" : $mux}] \
      [llength $group] [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group] [mean $group] [spread $group]]
  }
  set sorted [lsort -real -index 3 $entries]
  puts $out "  earliest: [lindex $sorted 0 0] [format %.1f [lindex $sorted 0 3]]"
  puts $out "  latest:   [lindex $sorted end 0] [format %.1f [lindex $sorted end 3]]"
  puts $out ""
  return [spread $values]
}

if {$mode eq "func"} {
  # Core clock through the hierarchy
  # Every slice register must sit behind its own slice's mux.
  if {![info exists members(clk)]} {
    lappend problems "no register is clocked by clk"
  } else {
    set wrong 0
    foreach entry $members(clk) {
      lassign $entry name where mux
      if {$where ne "top" && $mux ne [string map {.u_slice .u_clock} $where]} {
        incr wrong
        if {$wrong <= 10} {
          lappend problems "$name is clocked through [expr {$mux eq "" ? "no mux" : $mux}]"
        }
      }
    }
    if {$wrong > 10} {
      lappend problems "[expr {$wrong - 10}] more slice registers behind another slice's mux or none"
    }
    lassign [split_early $members(clk)] balanced early
    report_early clk $balanced $early
    set skew [report_domain $out clk $balanced]
    metric clk_skew_ps [format %.1f $skew]
    metric clk_registers [llength $balanced]
    if {$skew > $limit} {
      lappend problems [format "clk skew %.1f ps over %.0f ps" $skew $limit]
    }
  }

  # APB clock, a domain of its own and not held to the limit
  if {[info exists members(apb_clk)]} {
    set skew [report_domain $out apb_clk $members(apb_clk)]
    metric apb_clk_skew_ps [format %.1f $skew]
    metric apb_clk_registers [llength $members(apb_clk)]
  } else {
    lappend problems "no register is clocked by apb_clk"
  }

  # SRAM clock offsets, the slice's mean register arrival less each SRAM's clock arrival
  puts $out [format "%-22s %6s %10s %10s %10s" slice SRAMs "reg mean" "offset min" "offset max"]
  set offsets {}
  foreach instance $slice_instances {
    set inside {}
    foreach entry $members(clk) {
      if {[lindex $entry 1] eq $instance} {
        lappend inside [lindex $entry 3]
      }
    }
    set sram_offsets {}
    foreach sram $srams {
      if {[string first "$instance/" [get_full_name $sram]] != 0} {
        continue
      }
      set found [arrivals [get_pins [get_full_name $sram]/clk]]
      if {![dict exists $found clk]} {
        lappend problems "SRAM [get_full_name $sram] is not clocked by clk"
        continue
      }
      lappend sram_offsets [expr {[mean $inside] - [lindex [dict get $found clk] 0]}]
    }
    if {![llength $inside] || ![llength $sram_offsets]} {
      lappend problems "$instance has no clk registers or no SRAMs"
      continue
    }
    lappend offsets {*}$sram_offsets
    puts $out [format "%-22s %6d %10.1f %10.1f %10.1f" $instance [llength $sram_offsets] [mean $inside] \
      [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets]]
  }
  puts $out ""
  if {[llength $offsets]} {
    metric sram_offset_min_ps [format %.1f [tcl::mathfunc::min {*}$offsets]]
    metric sram_offset_max_ps [format %.1f [tcl::mathfunc::max {*}$offsets]]
  }
} elseif {$mode eq "shift"} {
  # Shift phases
  # The top's registers shift on phase 0 and slice k on phase (k + 8 - slices) mod 4. The scan
  # enable retiming registers (u_phase) carry no shift data and sit off the chains, so they are
  # reported apart, by their offset from their phase's mean, like the SRAMs in func.
  set control {}
  for {set phase 0} {$phase < 4} {incr phase} {
    set clock shift_ph$phase
    set shifting {}
    set retiming {}
    if {[info exists members($clock)]} {
      foreach entry $members($clock) {
        if {[string match u_phase.* [lindex $entry 0]]} {
          lappend retiming $entry
        } else {
          lappend shifting $entry
        }
      }
    }
    lassign [split_early $shifting] shifting early
    report_early $clock $shifting $early
    if {![llength $shifting]} {
      lappend problems "no register is clocked by $clock"
      continue
    }
    set wrong 0
    foreach entry $shifting {
      lassign $entry name where
      set expected 0
      if {$where ne "top"} {
        set expected [expr {([lsearch -exact $slice_instances $where] + 8 - $slices) % 4}]
      }
      if {$expected != $phase} {
        incr wrong
        if {$wrong <= 10} {
          lappend problems "$name ($where) is on phase $phase, not $expected"
        }
      }
    }
    if {$wrong > 10} {
      lappend problems "[expr {$wrong - 10}] more registers on the wrong phase"
    }
    set skew [report_domain $out $clock $shifting]
    metric ${clock}_skew_ps [format %.1f $skew]
    metric ${clock}_registers [llength $shifting]
    if {$skew > $limit} {
      lappend problems [format "%s skew %.1f ps over %.0f ps" $clock $skew $limit]
    }
    set arrivals {}
    foreach entry $shifting {
      lappend arrivals [lindex $entry 3]
    }
    foreach entry $retiming {
      lappend control [list $clock [lindex $entry 0] [expr {[mean $arrivals] - [lindex $entry 3]}]]
    }
  }
  puts $out [format "%-10s %-40s %s" phase "scan enable retiming register" "phase mean less its arrival"]
  foreach entry $control {
    puts $out [format "%-10s %-40s %8.1f" {*}$entry]
  }
  puts $out ""
} else {
  lappend problems "mode $mode has no skew check: use func or shift"
}

puts $out [format "%-10s %-50s %s" clock "register with a designed clock offset" "domain mean less its arrival"]
foreach entry $early_offsets {
  puts $out [format "%-10s %-50s %8.1f" {*}$entry]
}
puts $out ""
if {$pattern_found < [llength $early_clock_patterns]} {
  lappend problems "a register with a designed early clock was not found ($early_clock_patterns)"
}

set domains [expr {$mode eq "func" ? {clk apb_clk} : {shift_ph0 shift_ph1 shift_ph2 shift_ph3}}]
foreach clock [lsort [array names members]] {
  if {$clock ni $domains} {
    puts $out "Also clocked: [llength $members($clock)] registers by $clock (not a skew domain)"
  }
}
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] registers have no propagated clock"
  puts $out "Registers without a propagated clock in this mode: [llength $unclocked]"
  foreach name [lrange $unclocked 0 19] {
    puts $out "  $name"
  }
}
if {[llength $missing] && $top_wires ne "ideal"} {
  lappend problems "[llength $missing] drivers without full parasitics"
  puts $out "Drivers without full parasitics: [llength $missing]"
  foreach entry [lrange $missing 0 19] {
    puts $out "  $entry"
  }
}
puts $out ""
puts $out "Problems: [llength $problems]"
foreach problem $problems {
  puts $out "  $problem"
}
puts $out ""
report_allowed $out
close $out
metric session_s [format %.1f [expr {([clock milliseconds] - $session) / 1000.0}]]

if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] {
    puts "SKEW-FAIL $mode $corner: $problem"
  }
  exit 1
}
puts "SKEW-PASS $mode $corner"
exit 0
