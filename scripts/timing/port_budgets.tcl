# Slice port budgets measured on the routed top
#
#   PORTS_LEVEL=slice|top PORTS_MODE=func|shift PORTS_CORNER=SS|FF PORTS_OUT=dir \
#     openroad -threads 1 -no_init -exit scripts/timing/port_budgets.tcl
#   PORTS_LEVEL=summary PORTS_OUT=dir tclsh scripts/timing/port_budgets.tcl
#
# Run the slice session of a mode and corner before its top session. PORTS_TOP, PORTS_SLICE and
# PORTS_ROOT move the inputs (routed top, routed slice with its views, repository).

set level $::env(PORTS_LEVEL)
set out_dir $::env(PORTS_OUT)
file mkdir $out_dir
set root [expr {[info exists ::env(PORTS_ROOT)] ? $::env(PORTS_ROOT) : [file dirname [file dirname [file dirname [file normalize [info script]]]]]}]
set top_dir [expr {[info exists ::env(PORTS_TOP)] ? $::env(PORTS_TOP) : "$root/build/zfe_top"}]
set slice_dir [expr {[info exists ::env(PORTS_SLICE)] ? $::env(PORTS_SLICE) : "$root/build/zfe_slice"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc fail {message} {
  puts "PORTS-ERROR $message"
  exit 1
}

proc ps {seconds} {
  return [expr {[sta::time_sta_ui $seconds]}]
}

proc fmt {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

# Present slice budgets, as constraints/zfe_slice.sdc sets them
set budgets {
  func  {pix 545 scan_in 545 fuse 455 scan_out 455 con 600 cfg 580 arc_in 475 arc_out 475}
  shift {pix 2200 scan_in 2200 fuse 2090 scan_out 2090 con 4330 cfg 4330 arc_in 4355 arc_out 4355}
}
set periods {func 909.0 shift 5000.0}
set uncertainties {func 27.3 shift 150.0}

proc port_class {name} {
  switch -glob -- $name {
    pix_* { return pix }
    fuse_* { return fuse }
    cfg_* - rst { return cfg }
    con_* { return con }
    arc_in_* { return arc_in }
    arc_out_* { return arc_out }
    scan_in* { return scan_in }
    scan_out* { return scan_out }
    scan_en { return scan_en }
  }
  return ""
}

proc read_cells {corner} {
  global lib_dir
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# Summary of every session
proc read_table {path} {
  set rows {}
  set lines [split [string trim [read [set channel [open $path]]]] \n]
  close $channel
  set header [split [lindex $lines 0] \t]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] < [llength $header] && [lindex $fields 4] ne "none"} {
      puts "PORTS: short row in $path: $line"
      continue
    }
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

proc group_of {row} {
  set class [dict get $row class]
  if {$class eq "arc_in"} {
    return [expr {[dict get $row start_kind] eq "slice" ? "" : "arc_in west"}]
  }
  if {$class eq "arc_out"} {
    return [expr {[dict get $row end_kind] eq "slice" ? "arc channel" : "arc_out east"}]
  }
  return $class
}

proc extreme {function values} {
  set values [lsearch -all -inline -not -exact $values -]
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return -
  }
  return [format %.1f [tcl::mathfunc::$function {*}$values]]
}

if {$level eq "summary"} {
  set groups {pix scan_in fuse scan_out cfg con {arc_in west} {arc_out east} {arc channel} scan_en}
  set report [open $out_dir/summary.txt w]
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set paths [lsort [glob -nocomplain $out_dir/top_${mode}_$corner.tsv $out_dir/top_${mode}_${corner}_*.tsv]]
      if {![llength $paths]} {
        puts $report "$mode $corner: no top session"
        continue
      }
      set period [dict get $periods $mode]
      set window [expr {$period - [dict get $uncertainties $mode]}]
      array unset rows
      set table {}
      foreach path $paths {
        lappend table {*}[read_table $path]
      }
      foreach row $table {
        if {[dict get $row start_kind] eq "none"} {
          lappend untimed([dict get $row class],$mode,$corner) [dict get $row pin]
          continue
        }
        set group [group_of $row]
        if {$group ne ""} {
          lappend rows($group,[dict get $row side]) $row
        }
      }
      puts $report "== $mode $corner (window $window ps)"
      foreach group [array names rows *,max] {
        foreach row $rows($group) {
          if {[dict get $row slice_clk_mid] in {- ""}} {
            continue
          }
          set slice_clock [expr {[dict get $row start_kind] eq "slice" ? [dict get $row launch_clock] : [dict get $row capture_clock]}]
          set clocks([dict get $row slice]) [list $slice_clock [dict get $row slice_clk_mid] [dict get $row slice_mean]]
          if {[dict get $row top_mean] ne "-"} {
            set top_means([expr {[dict get $row start_kind] eq "port" ? [dict get $row launch_clock] : [dict get $row capture_clock]}]) [dict get $row top_mean]
          }
        }
      }
      foreach clock [lsort [array names top_means]] {
        puts $report "top registers' mean arrival, $clock: $top_means($clock)"
      }
      foreach slice [lsort -dictionary [array names clocks]] {
        lassign $clocks($slice) clock pin_arrival inside
        puts $report [format "%-20s %-10s clk pin %7.1f, registers %7.1f" $slice $clock $pin_arrival [expr {$pin_arrival + $inside}]]
      }
      array unset clocks
      array unset top_means
      puts $report [format "%-13s %5s %13s %13s %7s %7s %7s %7s %7s %7s %11s %7s %7s %7s %7s" group pins "top delay" "clock offset" \
        needed timed present margin combined "top slk" relation "hold" "h timed" "h comb" "h top"]
      foreach group $groups {
        if {![info exists rows($group,max)]} {
          continue
        }
        set class [dict get {pix pix scan_in scan_in fuse fuse scan_out scan_out cfg cfg con con scan_en scan_en
          {arc_in west} arc_in {arc_out east} arc_out {arc channel} arc_out} $group]
        set present [expr {[dict exists $budgets $mode $class] ? [dict get $budgets $mode $class] : "-"}]
        foreach side {max min} {
          set delay($side) {}
          set offset($side) {}
          set needed($side) {}
          set timed($side) {}
          set relations($side) {}
          set slack($side) {}
          foreach row $rows($group,$side) {
            lappend delay($side) [dict get $row top_delay]
            lappend needed($side) [dict get $row needed]
            lappend timed($side) [dict get $row timed]
            lappend slack($side) [dict get $row top_slack]
            lappend relations($side) [dict get $row relation]
            set slice_reg [expr {[dict get $row slice_clk_mid] + [dict get $row slice_mean]}]
            if {[dict get $row launch_mid] ne "-" && [dict get $row start_kind] ne "port"} {
              lappend offset($side) [expr {[dict get $row launch_mid] - $slice_reg}]
            } elseif {[dict get $row start_kind] eq "port"} {
              lappend offset($side) [expr {[dict get $row top_mean] - $slice_reg}]
            } elseif {[dict get $row capture_mid] ne "-"} {
              lappend offset($side) [expr {$slice_reg - [dict get $row capture_mid]}]
            }
          }
        }

        # Both sides against the cycle: the slice's slack at its own budget against the top's need
        set worst ""
        foreach row $rows($group,max) {
          set slice_slack [dict get $row slice_slack]
          if {$slice_slack in {- ""} || $present eq "-" || [dict get $row timed] eq "-"} {
            continue
          }
          set combined [expr {$present + $slice_slack - [dict get $row timed]}]
          if {$worst eq "" || $combined < [lindex $worst 0]} {
            set worst [list $combined $row]
          }
        }
        set combined_text -
        if {$worst ne ""} {
          lassign $worst combined row
          set combined_text [format %.1f $combined]
          lappend worst_rows [list $mode $corner $group $present $window $combined $row]
        }
        set hold_combined {}
        foreach row $rows($group,min) {
          if {[dict get $row slice_slack] ni {- ""} && [dict get $row timed] ne "-"} {
            lappend hold_combined [expr {[dict get $row timed] + [dict get $row slice_slack]}]
          }
        }
        set margin [expr {$present eq "-" || [extreme max $timed(max)] eq "-" ? "-" : [format %.1f [expr {$present - [extreme max $timed(max)]}]]}]
        puts $report [format "%-13s %5d %13s %13s %7s %7s %7s %7s %7s %7s %11s %7s %7s %7s %7s" $group [llength $rows($group,max)] \
          "[extreme min $delay(min)] [extreme max $delay(max)]" "[extreme min $offset(max)] [extreme max $offset(max)]" \
          [extreme max $needed(max)] [extreme max $timed(max)] $present $margin $combined_text [extreme min $slack(max)] \
          [join [lsort -unique -real $relations(max)] /] [extreme min $needed(min)] [extreme min $timed(min)] \
          [extreme min $hold_combined] [extreme min $slack(min)]]
      }
      puts $report ""
    }
  }

  puts $report "== worst port of each group: top's need plus the slice's own use of the window"
  puts $report [format "%-6s %-3s %-13s %-38s %8s %8s %8s %8s %8s %8s" mode corner group pin timed "slice in" sum window combined "top slack"]
  foreach entry $worst_rows {
    lassign $entry mode corner group present window combined row
    set inside [expr {$window - $present - [dict get $row slice_slack]}]
    puts $report [format "%-6s %-3s %-13s %-38s %8.1f %8.1f %8.1f %8.1f %8.1f %8s" $mode $corner $group \
      "[dict get $row slice]/[dict get $row pin]" [dict get $row timed] $inside [expr {[dict get $row timed] + $inside}] \
      $window $combined [dict get $row top_slack]]
  }
  puts $report ""
  foreach key [lsort [array names untimed]] {
    puts $report "untimed at the top: $key: [llength $untimed($key)] pins"
  }
  close $report
  puts "PORTS-DONE summary $out_dir/summary.txt"
  exit 0
}

set mode $::env(PORTS_MODE)
set corner $::env(PORTS_CORNER)
if {$mode ni {func shift} || $corner ni {SS FF TT}} {
  fail "PORTS_MODE $mode, PORTS_CORNER $corner: use func or shift, and SS, TT or FF"
}
set tag ${level}_${mode}_$corner
define_corners $corner
read_cells $corner

# Slice on its own: mean register arrival, and the slack at each port against the present budgets
if {$level eq "slice"} {
  foreach name {final.odb final.spef} {
    if {![file exists $slice_dir/$name]} {
      fail "no $slice_dir/$name"
    }
  }
  read_db $slice_dir/final.odb
  read_spef -corner $corner $slice_dir/final.spef
  set ::ZFE_MODE $mode
  set ::clock_tree_built 1
  read_sdc $root/constraints/zfe_slice.sdc
  set_propagated_clock [all_clocks]

  set mean [mean_clock_arrival clk $corner]
  set out [open $out_dir/$tag.tsv w]
  puts $out "mean\tclk\t[fmt $mean]"

  # The input and output delays hang on this register's clock pin, late for setup and early for hold
  set reference [lindex [at_mean_arrival clk] 3]
  set reference_vertex [lindex [$reference vertices] 0]
  foreach side {max min} {
    set times [::clock_arrival::edges $reference_vertex rise $side]
    puts $out "reference_$side\t[get_full_name $reference]\t[fmt [ps [dict get $times [list clk $corner rise]]]]"
  }

  # The SDC's driving cell on clk adds its delay to every latency here. In the top the slice's clk
  # pin is driven by its clock mux, whose delay is in the pin's arrival, so the top takes it off.
  # It is read at the loads of the clk net, since the port's own vertex carries the bare edge.
  foreach side {max min} {
    set drive($side) ""
    foreach load [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
      set times [::clock_arrival::edges [lindex [$load vertices] 0] rise $side]
      set time [ps [dict get $times [list clk $corner rise]]]
      if {$drive($side) eq "" || $time < $drive($side)} {
        set drive($side) $time
      }
    }
    puts $out "drive_$side\tclk\t[fmt $drive($side)]"
  }
  puts $out "drive_mid\tclk\t[fmt [expr {($drive(max) + $drive(min)) / 2}]]"
  set ports {}
  foreach port [all_inputs] {
    lappend ports [list [get_full_name $port] in]
  }
  foreach port [all_outputs] {
    lappend ports [list [get_full_name $port] out]
  }
  set ports [lsort -dictionary -index 0 $ports]
  foreach entry $ports {
    lassign $entry port direction
    if {[port_class $port] eq ""} {
      continue
    }
    set object [get_ports $port]
    set row [list port $port $direction]
    foreach side {max min} {
      if {$direction eq "in"} {
        set ends [find_timing_paths -from $object -path_delay $side]
      } else {
        set ends [find_timing_paths -to $object -path_delay $side]
      }
      if {[llength $ends]} {
        lappend row [fmt [ps [[lindex $ends 0] slack]]]
      } else {
        lappend row -
      }
    }
    puts $out [join $row \t]
  }
  close $out
  puts "PORTS-DONE $tag mean $mean"
  exit 0
}

if {$level ne "top"} {
  fail "PORTS_LEVEL $level: use slice, top or summary"
}

# Routed top with the slice by its timing view
foreach name [list $top_dir/final.odb $top_dir/final.spef $slice_dir/zfe_slice_$corner.lib] {
  if {![file exists $name]} {
    fail "no $name"
  }
}
set slice_table $out_dir/slice_${mode}_$corner.tsv
if {![file exists $slice_table]} {
  fail "no $slice_table: run the slice session first"
}
set slice_mean ""
set slice_slack [dict create]
foreach line [split [string trim [read [open $slice_table]]] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "mean"} {
    set slice_mean [lindex $fields 2]
  } elseif {[string match reference_* [lindex $fields 0]]} {
    set slice_reference([string range [lindex $fields 0] 10 end]) [lindex $fields 2]
  } elseif {[string match drive_* [lindex $fields 0]]} {
    set slice_drive([string range [lindex $fields 0] 6 end]) [lindex $fields 2]
  } else {
    dict set slice_slack [lindex $fields 1] [lrange $fields 3 4]
  }
}

foreach side {max min} {
  set slice_reference($side) [expr {$slice_reference($side) - $slice_drive($side)}]
}
set slice_mean [expr {$slice_mean - $slice_drive(mid)}]

read_liberty -corner $corner $slice_dir/zfe_slice_$corner.lib
read_db $top_dir/final.odb
read_spef -corner $corner $top_dir/final.spef
set ::ZFE_MODE $mode
set ::clock_tree_built 1
read_sdc $root/constraints/zfe_top.sdc
set_propagated_clock [all_clocks]
set period [dict get $periods $mode]
set uncertainty [dict get $uncertainties $mode]

set slices {}
foreach cell [get_cells -filter "ref_name == zfe_slice"] {
  lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  fail "found [llength $slices] slice instances"
}

# PORTS_SLICES takes some of the slices, so that a mode and corner can be split over sessions
set measured $slices
if {[info exists ::env(PORTS_SLICES)]} {
  set measured {}
  foreach index $::env(PORTS_SLICES) {
    lappend measured [lindex $slices $index]
  }
  append tag _[join $::env(PORTS_SLICES) ""]
}

# Clock arrivals, midway between early and late as the port budgets count them
proc mid_arrival {pin_name clock} {
  global mid_cache corner
  if {![info exists mid_cache($pin_name)]} {
    set pin [get_pins $pin_name]
    set mid_cache($pin_name) [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  }
  if {![dict exists $mid_cache($pin_name) $clock $corner]} {
    return ""
  }
  return [ps [dict get $mid_cache($pin_name) $clock $corner]]
}

proc top_mean {clock} {
  global mean_cache corner
  if {![info exists mean_cache($clock)]} {
    set mean_cache($clock) [mean_clock_arrival $clock $corner]
  }
  return $mean_cache($clock)
}

proc edge_time {clock edge} {
  return [ps [[sta::find_clock $clock] time $edge]]
}

# One timing report, split into its launch and capture halves
proc report_path {pin side} {
  sta::redirect_string_begin
  # full_clock_expanded leaves out the input delay and the port behind a generated clock
  report_checks -through $pin -path_delay $side -format full_clock -fields {input_pins} -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {Startpoint: (\S+)\s+\(([^)]*)\)} $text -> start start_text]} {
    return {}
  }
  regexp {Endpoint: (\S+)\s+\(([^)]*)\)} $text -> end end_text
  set path [dict create start $start start_text $start_text end $end end_text $end_text]
  set half launch
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time clock edge]} {
      dict set path ${half}_clock [list $clock $edge $time]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(} $line -> delay time name]} {
      dict lappend path ${half}_points [list $name $time]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]?\s*(input external delay|output external delay|library setup time|library hold time|clock uncertainty|clock reconvergence pessimism)} $line -> delay time what]} {
      dict set path [string map {" " _} $what] [list $delay $time]
    } elseif {$half eq "launch" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
      dict set path arrival $time
      set half capture
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      dict set path slack $slack
    }
  }
  return $path
}

proc point_time {points name} {
  foreach point $points {
    if {[lindex $point 0] eq $name} {
      return [lindex $point 1]
    }
  }
  return ""
}

# The first point of an instance on a path: a register's clock pin, or the slice's clk
proc instance_point {points instance} {
  foreach point $points {
    if {[string first "$instance/" [lindex $point 0]] == 0} {
      return $point
    }
  }
  return {}
}

proc slice_of {name} {
  global slices
  foreach instance $slices {
    if {$name eq $instance || [string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return ""
}

# Mean register arrival of a slice: its clk pin plus the slice's own mean latency
proc slice_arrival {instance clock} {
  global slice_mean
  set pin_arrival [mid_arrival $instance/clk $clock]
  if {$pin_arrival eq ""} {
    return ""
  }
  return [expr {$pin_arrival + $slice_mean}]
}

# PORTS_ONLY limits the pins to a pattern, for a quick look
set only [expr {[info exists ::env(PORTS_ONLY)] ? $::env(PORTS_ONLY) : "*"}]
# PORTS_ARC_STEP takes every so many archive data bits, since shift sessions take long on all 512
set arc_step [expr {[info exists ::env(PORTS_ARC_STEP)] ? $::env(PORTS_ARC_STEP) : 1}]
set out [open $out_dir/$tag.tsv w]
puts $out [join {slice pin class side start_kind start end_kind end launch_clock capture_clock relation top_delay launch_mid capture_mid slice_clk_mid slice_mean top_mean external margin needed timed top_slack slice_slack} \t]
set started [clock seconds]
set count 0
foreach instance $measured {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set port [get_property $pin lib_pin_name]
    set class [port_class $port]
    if {$class eq "" || ![string match $only $port]} {
      continue
    }
    if {[regexp {^arc_(in|out)_data\[(\d+)\]$} $port -> way bit] && $bit % $arc_step} {
      continue
    }
    set direction [get_property $pin direction]
    foreach side {max min} {
      set path [report_path $pin $side]
      if {![dict size $path]} {
        puts $out [join [list $instance $port $class $side none] \t]
        continue
      }
      incr count
      set pin_name [get_full_name $pin]
      set launch [dict get $path launch_points]
      set capture [dict get $path capture_points]
      lassign [dict get $path launch_clock] launch_clock launch_edge launch_time
      lassign [dict get $path capture_clock] capture_clock capture_edge capture_time
      set relation [expr {$capture_time - $launch_time}]
      set start [dict get $path start]
      set end [dict get $path end]
      set start_kind [expr {[string match "*input port*" [dict get $path start_text]] ? "port" : ([slice_of $start] ne "" ? "slice" : "reg")}]
      set end_kind [expr {[string match "*output port*" [dict get $path end_text]] ? "port" : ([slice_of $end] ne "" ? "slice" : "reg")}]
      set arrival [dict get $path arrival]
      set pin_time [point_time $launch $pin_name]
      set margin 0.0
      set outside ""
      set external ""
      set launch_mid ""
      set capture_mid ""
      set top_mean_value ""

      # Top side of an input: from the port's external delay or the register's clock pin to the pin
      if {$direction eq "input"} {
        set slice_clock $capture_clock
        if {$start_kind eq "port" && ![dict exists $path input_external_delay]} {
          # A port bound by a path delay, with no external delay to count from
          set start_kind bound
          set from_time [point_time $launch $start]
        } elseif {$start_kind eq "port"} {
          lassign [dict get $path input_external_delay] external from_time
          set top_mean_value [top_mean $launch_clock]
          set launch_mid [expr {$top_mean_value + $external}]
        } elseif {$start_kind eq "reg"} {
          lassign [instance_point $launch $start] clock_pin from_time
          set launch_mid [mid_arrival $clock_pin $launch_clock]
        } else {
          # Slice to slice: the channel is counted once, from the neighbour's output pin
          foreach point $launch {
            if {[string first "$start/arc_out" [lindex $point 0]] == 0} {
              set from_time [lindex $point 1]
            }
          }
        }
        if {$from_time eq "" || $pin_time eq ""} {
          puts "PORTS: no start time on the path through $pin_name ($side), start $start"
          puts $out [join [list $instance $port $class $side none] \t]
          continue
        }
        set top_delay [expr {$pin_time - $from_time}]
      } else {
        # Top side of an output: from the pin to the port, the register's D or the neighbour's pin
        set slice_clock $launch_clock
        set top_delay [expr {$arrival - $pin_time}]
        if {$end_kind eq "port"} {
          set external [expr {-[lindex [dict get $path output_external_delay] 0]}]
          set top_mean_value [top_mean $capture_clock]
          set outside [expr {$top_mean_value - $external}]
          set capture_mid $top_mean_value
        } elseif {$end_kind eq "reg"} {
          set capture_mid [mid_arrival [lindex $capture end 0] $capture_clock]
          if {$side eq "max"} {
            set margin [expr {-[lindex [dict get $path library_setup_time] 0]}]
            set outside [expr {$capture_mid - $margin}]
          } else {
            set margin [lindex [dict get $path library_hold_time] 0]
            set outside [expr {$capture_mid + $margin}]
          }
        } else {
          # Slice to slice: the neighbour takes the pin as its own input budget allows
          set capture_mid [slice_arrival $end $capture_clock]
          set budget_in [dict get $budgets $mode arc_in]
          if {$side eq "max"} {
            set outside [expr {$capture_mid + $budget_in - $period + $uncertainty}]
          } else {
            set outside $capture_mid
          }
        }
      }
      set slice_clk [mid_arrival $instance/clk $slice_clock]
      set slice_reg [slice_arrival $instance $slice_clock]

      # External delay the slice would need at this pin, counted from its mean register arrival
      set needed ""
      set known [expr {$direction eq "input" ? $launch_mid : $outside}]
      if {$slice_reg ne "" && $known ne ""} {
        if {$direction eq "input"} {
          set slice_edge [expr {$side eq "max" ? $capture_time - $period : $capture_time}]
          set needed [expr {$launch_time + $launch_mid + $top_delay - $slice_edge - $slice_reg}]
        } else {
          set slice_edge [expr {$side eq "max" ? $launch_time + $period : $launch_time}]
          set needed [expr {$slice_edge + $slice_reg - ($capture_time + $outside - $top_delay)}]
        }
      }
      # The same as the assembly times it: late launch, early capture, less the common path
      set timed ""
      set crpr [expr {[dict exists $path clock_reconvergence_pessimism] ? [lindex [dict get $path clock_reconvergence_pessimism] 0] : 0.0}]
      if {$direction eq "input" && $start_kind in {port reg}} {
        set clock_time [point_time $capture $instance/clk]
        set timed [expr {$pin_time - $clock_time - $crpr - $slice_reference($side) + ($side eq "max" ? $period : 0.0)}]
      } elseif {$direction eq "output"} {
        set clock_time [point_time $launch $instance/clk]
        set capture_time_last [lindex $capture end 1]
        set other [expr {$side eq "max" ? "min" : "max"}]
        if {$end_kind eq "port"} {
          set need [expr {$side eq "max" ? $external : -$external}]
        } elseif {$end_kind eq "reg"} {
          set need $margin
        } elseif {$side eq "max"} {
          set need [expr {$period - $uncertainty - $slice_reference(max) - [dict get $budgets $mode arc_in]}]
        } else {
          set need $slice_reference(min)
        }
        set timed [expr {$clock_time + $slice_reference($side) + $top_delay - $capture_time_last - $crpr}]
        if {$side eq "max"} {
          set timed [expr {$timed + $need + $period}]
        } else {
          set timed [expr {$timed - $need}]
        }
      }

      set slack_entry [expr {[dict exists $slice_slack $port] ? [dict get $slice_slack $port] : {- -}}]
      puts $out [join [list $instance $port $class $side $start_kind $start $end_kind $end $launch_clock $capture_clock \
        [fmt $relation] [fmt $top_delay] [fmt $launch_mid] [fmt $capture_mid] [fmt $slice_clk] [fmt $slice_mean] \
        [fmt $top_mean_value] [fmt $external] [fmt $margin] [fmt $needed] [fmt $timed] [fmt [dict get $path slack]] \
        [lindex $slack_entry [expr {$side eq "max" ? 0 : 1}]]] \t]
    }
  }
  puts "PORTS: $instance done, $count paths, [expr {[clock seconds] - $started}] s"
}
close $out
puts "PORTS-DONE $tag"
