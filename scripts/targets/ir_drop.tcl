# Static IR drop of one level at 1.25 times a mode's peak power, per rail
# Usage: LEVEL=zfe_slice DB=build/zfe_slice/final.odb SPEF=build/zfe_slice/final.spef MODE=func
#   openroad -exit -no_init -threads 4 scripts/targets/ir_drop.tcl
# The top also needs the slice's power in the same mode (SLICE_POWER, by default the file that the
# slice's run writes under OUT).
# Correlation with sign-off: FEED=pins feeds every block pin on its highest layer as sign-off does,
# and POWER_FILE (an instance power table, watts in the last column), BLOCK_MW, SUPPLY and SCALE
# replace the own power, the supply and the 1.25 scale.

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. .. flow setup.tcl]

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]

proc fail {message} {
  puts "ir drop $::level $::mode: FAIL ($message)"
  exit 1
}

if {$mode ni {func shift}} {
  fail "MODE must be func or shift"
}
set output_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$project_root/build/targets"}]
file mkdir $output_dir

# Limits in % of the supply: the 3% budget is shared as 1% for the slice and 2% for the top
set limits [dict create zfe_slice 1.0 zfe_top 2.0]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : [dict get $limits $level]}]
set peak_scale [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : 1.25}]
set sram_master fakeram_256x128
set sram_mw 3.0
set feed [expr {[info exists ::env(FEED)] ? $::env(FEED) : "grid"}]
if {$feed ni {grid pins}} {
  fail "FEED must be grid or pins"
}

# Power is taken at the slow corner of the targets, so the currents are those at its library
# voltage, and the drop is counted as a share of that same supply
set corner SS
set supply_volts [expr {[info exists ::env(SUPPLY)] ? $::env(SUPPLY) : 0.63}]

# Database, libraries and parasitics
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  fail "no database [expr {[info exists ::env(DB)] ? $::env(DB) : {(DB unset)}}]"
}
if {[catch {read_libraries $corner} message]} {
  fail "cannot read the $corner libraries: $message"
}
if {[catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)] || [catch {read_spef $::env(SPEF)} message]} {
    fail "cannot read parasitics $::env(SPEF)"
  }
  set parasitics $::env(SPEF)
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Constraints of the mode: its clocks, and scan_en and test_mode by case analysis
set ::env(ZFE_MODE) $mode
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "cannot read $sdc_file for $mode: $message"
}

# Clock of the mode. In shift every slice and the top's flops see a full 5 ns phase.
set clock_name clk
if {$level eq "zfe_top" && $mode eq "shift"} {
  set clock_name shift_ph0
}
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] == 0} {
  fail "no clock $clock_name in $mode"
}
set clock_period [get_property $clock period]
puts [format "METRIC clock_mhz %.1f" [expr {1e6 / $clock_period}]]

proc per_cycle {activity} {
  return [expr {$activity / $::clock_period}]
}

# The tool takes no activity on a macro's outputs, so it goes on the outputs of the registers and
# buffers that they drive
proc macro_outputs {pins activity duty} {
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pins] -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell ref_name] ni $::macro_masters} {
      set_power_activity -pins [get_pins -of_objects $cell -filter "direction==output"] -density [per_cycle $activity] -duty $duty
    }
  }
}

# SRAMs, slices and registers. The macros' Liberty views count as registers, so they are left out.
set srams {}
set slices {}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams [$inst getName]
  } elseif {[$master isBlock]} {
    lappend slices [$inst getName]
  }
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
set macros [concat $srams $slices]
set registers {}
foreach cell [all_registers] {
  if {[get_property $cell ref_name] ni $macro_masters} {
    lappend registers {*}[get_pins -of_objects $cell -filter "direction==output"]
  }
}

# Activity
set_power_activity -input -density 0.0 -duty 0.0
if {$mode eq "func"} {
  # Pixel bits toggle as in the densest bench case over the active part of its lines
  if {[catch {exec python3 $script_dir/ir_activity.py $project_root/tests/cases} rates]} {
    fail "cannot derive the pixel activity: $rates"
  }
  if {![regexp -line {^DENSEST (\S+) (\S+) (\S+) (\S+)} $rates -> densest_case pixel_toggle pixel_duty word_toggle]} {
    fail "no pixel activity in: $rates"
  }
  puts "pixel activity from case $densest_case: $pixel_toggle per bit and cycle, duty $pixel_duty"
  puts "METRIC pixel_toggle $pixel_toggle"
  set_power_activity -input_ports [get_ports {pix_plane*}] -density [per_cycle $pixel_toggle] -duty $pixel_duty
  set_power_activity -input_ports [get_ports pix_valid] -density 0.0 -duty 1.0

  # The archive bus carries no image of the bench, so it is taken at its worst: a word every cycle
  # with random data
  set_power_activity -input_ports [get_ports arc_in_valid] -density 0.0 -duty 1.0
  set_power_activity -input_ports [get_ports arc_in_data*] -density [per_cycle 0.5] -duty 0.5

  if {$level eq "zfe_slice"} {
    set_power_activity -input_ports [get_ports cfg_enable] -density 0.0 -duty 1.0
    if {[catch {source $script_dir/ir_slice_state.tcl} message]} {
      fail "cannot set the line control state: $message"
    }

    # Each SRAM is read once every eight columns, and its words change as pixels eight apart do
    foreach sram $srams {
      macro_outputs [get_pins -of_objects [get_cells $sram] -filter "direction==output"] [expr {$word_toggle / 8.0}] $pixel_duty
    }
  } else {
    set_power_activity -input_ports [get_ports {rst_n apb_rst_n}] -density 0.0 -duty 1.0
    foreach slice $slices {
      macro_outputs [get_pins $slice/fuse_pixel*] $pixel_toggle $pixel_duty
      macro_outputs [get_pins $slice/fuse_plane*] 0.5 0.5
      macro_outputs [get_pins $slice/fuse_valid] 0.0 1.0
      macro_outputs [get_pins $slice/arc_out_data*] 0.5 0.5
      macro_outputs [get_pins $slice/arc_out_valid] 0.0 1.0
    }
  }
} else {
  # Random fill: every register output changes with probability 0.5 in each shift cycle, and so do
  # the chain inputs and the archive bus, which a neighbour's scan flops drive
  set_power_activity -pins $registers -density [per_cycle 0.5] -duty 0.5
  set_power_activity -input_ports [get_ports scan_in*] -density [per_cycle 0.5] -duty 0.5

  # scan_en opens every clock gate, but propagation weighs the gated clock by the enable
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_power_activity -pins [get_pins -of_objects $gates -filter "direction==output"] -density [per_cycle 2.0] -duty 0.5
  }
  if {$level eq "zfe_slice"} {
    set_power_activity -input_ports [get_ports arc_in_data*] -density [per_cycle 0.5] -duty 0.5
  } else {
    set_power_activity -input_ports [get_ports {rst_n apb_rst_n}] -density 0.0 -duty 1.0
    foreach slice $slices {
      macro_outputs [get_pins $slice/scan_out*] 0.5 0.5
      macro_outputs [get_pins $slice/arc_out_*] 0.5 0.5
    }
  }
}

# Power per instance. The SRAMs' Liberty has no usable power, so each counts 3 mW, also in shift
# where it is disabled. At the top each slice counts its own total from the slice's run.
set scene [sta::cmd_scene]
set cell_mw 0.0
set leakage_mw 0.0
set powered {}
set registers_active 0
set register_toggles 0.0
foreach pin $registers {
  set density [lindex [get_property $pin activity] 0]
  if {$density > 0} {
    incr registers_active
    set register_toggles [expr {$register_toggles + $density}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] - - leakage watts
  set leakage_mw [expr {$leakage_mw + 1e3 * $leakage}]
  if {$watts > 0} {
    lappend powered [$inst getName] [expr {1e3 * $watts}]
    set cell_mw [expr {$cell_mw + 1e3 * $watts}]
  }
}
set sram_total_mw [expr {[llength $srams] * $sram_mw}]
foreach sram $srams {
  lappend powered $sram $sram_mw
}
set slice_total_mw 0.0
if {[llength $slices]} {
  set slice_file [expr {[info exists ::env(SLICE_POWER)] ? $::env(SLICE_POWER) : "$output_dir/zfe_slice.$mode.power"}]
  if {![file exists $slice_file]} {
    fail "no slice power for $mode ($slice_file)"
  }
  set handle [open $slice_file]
  set slice_record [read $handle]
  close $handle
  if {![regexp {power_mw (\S+)} $slice_record -> slice_mw]} {
    fail "no power_mw in $slice_file"
  }
  puts "slice power from $slice_file: $slice_mw mW each"
  foreach slice $slices {
    lappend powered $slice $slice_mw
  }
  set slice_total_mw [expr {[llength $slices] * $slice_mw}]
}
set power_mw [expr {$cell_mw + $sram_total_mw + $slice_total_mw}]

# Power of another tool, instance by instance, in place of the own
if {[info exists ::env(POWER_FILE)] && $::env(POWER_FILE) ne ""} {
  if {[catch {open $::env(POWER_FILE)} handle]} {
    fail "cannot read $::env(POWER_FILE)"
  }
  set db_names [dict create]
  foreach inst [$block getInsts] {
    dict set db_names [$inst getName] [$inst getName]
    dict set db_names [string map {\\ {}} [$inst getName]] [$inst getName]
  }
  gets $handle
  set powered {}
  set power_mw 0.0
  set unknown 0
  set unknown_mw 0.0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {![dict exists $db_names [lindex $fields 0]]} {
      incr unknown
      set unknown_mw [expr {$unknown_mw + 1e3 * [lindex $fields end]}]
      continue
    }
    set name [dict get $db_names [lindex $fields 0]]
    set mw [expr {1e3 * [lindex $fields end]}]
    if {[lsearch -exact $slices $name] >= 0} {
      if {![info exists ::env(BLOCK_MW)]} {
        fail "BLOCK_MW is needed for the blocks in $::env(POWER_FILE)"
      }
      set mw $::env(BLOCK_MW)
    }
    if {$mw > 0} {
      lappend powered $name $mw
      set power_mw [expr {$power_mw + $mw}]
    }
  }
  close $handle
  if {$power_mw == 0} {
    fail "no power in $::env(POWER_FILE)"
  }
  puts [format "power of %d instances from %s: %.3f mW, and %d instances (%.3f mW) not in the database" \
    [expr {[llength $powered] / 2}] $::env(POWER_FILE) $power_mw $unknown $unknown_mw]
}
puts [format "METRIC registers_with_activity %d of %d" $registers_active [llength $registers]]
if {[llength $registers]} {
  # Densities are per second
  puts [format "METRIC register_toggles_per_cycle %.3f" [expr {$register_toggles / [llength $registers] * $clock_period * [sta::time_ui_sta 1.0]}]]
}
puts [format "METRIC cell_power_mw %.3f" $cell_mw]
puts [format "METRIC cell_leakage_mw %.3f" $leakage_mw]
puts [format "METRIC sram_power_mw %.3f" $sram_total_mw]
puts [format "METRIC slice_power_mw %.3f" $slice_total_mw]
puts [format "METRIC power_mw %.3f" $power_mw]
puts [format "METRIC scaled_power_mw %.3f" [expr {$peak_scale * $power_mw}]]
set handle [open $output_dir/$level.$mode.power w]
puts $handle [format "power_mw %.4f" $power_mw]
puts $handle "database [file normalize $::env(DB)]"
close $handle

# Every instance gets 1.25 times its own power, so the grid carries 1.25 times the total. The
# solver runs in a session of its own on the database alone: with the Liberty and the activity
# loaded it did not keep to the instance powers given to it.
set power_file $output_dir/$level.$mode.instances.tsv
set handle [open $power_file w]
puts $handle "instance\ttotal_w"
foreach {name mw} $powered {
  puts $handle "$name\t[expr {1e-3 * $peak_scale * $mw}]"
}
close $handle

# Supply sources per rail
set sources [dict create VDD {} VSS {}]
set source_size 0.0
if {$feed eq "pins"} {
  puts "fed over every supply pin on its highest layer"
} elseif {$level eq "zfe_slice"} {
  # The slice is fed through its M6 pins from the top's M7 straps, whose width, pitch per rail and
  # offsets come from the top's settings. The pattern is placed from the slice's own core origin
  # (STRAP_OFFSET moves it), and each crossing of a strap with a pin of its rail is a source.
  set handle [open $project_root/flow/zfe_top.tcl]
  set top_settings [read $handle]
  close $handle
  foreach name {m7_width m7_pitch m7_offset m7_rail_step} {
    if {![regexp -line "^set $name (\\S+)" $top_settings -> value]} {
      fail "no $name in flow/zfe_top.tcl"
    }
    set $name $value
  }
  set strap_offset [expr {[info exists ::env(STRAP_OFFSET)] ? $::env(STRAP_OFFSET) : $m7_offset}]
  set rail_offsets [dict create VSS $strap_offset VDD [expr {$strap_offset + $m7_rail_step}]]
  set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set source_size $m7_width
  puts [format "M7 straps centred at x = %.3f (VSS) and %.3f (VDD) plus multiples of %.2f um" \
    [expr {$core_x0 + [dict get $rail_offsets VSS]}] [expr {$core_x0 + [dict get $rail_offsets VDD]}] $m7_pitch]
  foreach rail {VDD VSS} {
    set bterm [$block findBTerm $rail]
    if {$bterm eq "NULL"} {
      fail "no $rail pin"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {double([$box xMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set x [expr {$core_x0 + [dict get $rail_offsets $rail]}]} {$x < $x1} {set x [expr {$x + $m7_pitch}]} {
          if {$x - $m7_width / 2 >= $x0 && $x + $m7_width / 2 <= $x1} {
            dict lappend sources $rail [list $x $y]
          }
        }
      }
    }
  }
} else {
  # The bumps, as the sign-off configuration gives them: points on the M9 straps under each pad.
  # Each must lie on an M9 strap of its rail.
  set handle [open $project_root/signoff/zfe_top.toml]
  set configuration [read $handle]
  close $handle
  foreach rail {VDD VSS} {
    if {![regexp "\nsources\\.$rail = \\\[(.*?)\n\\\]" $configuration -> points]} {
      fail "no power.sources for $rail in signoff/zfe_top.toml"
    }
    set straps {}
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set source_size [expr {double([$box getDX]) / $dbu}]
        }
      }
    }
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
      set on_strap 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
          set on_strap 1
          break
        }
      }
      if {$layer ne "M9" || !$on_strap} {
        fail "source $layer ($x, $y) of $rail is not on an M9 strap of $rail"
      }
      dict lappend sources $rail [list $x $y]
    }
  }
}

# Analysis per rail
set verdict PASS
foreach rail {VDD VSS} {
  set volts [expr {$rail eq "VDD" ? $supply_volts : 0.0}]
  set voltage_file $output_dir/$level.$mode.$rail.volt
  file delete $voltage_file
  set source_args {}
  set points [dict get $sources $rail]
  if {$feed eq "grid"} {
    if {[llength $points] == 0} {
      fail "no supply source for $rail"
    }
    set source_file $output_dir/$level.$mode.$rail.vsrc
    set handle [open $source_file w]
    foreach point $points {
      puts $handle [format "%.4f, %.4f, %.4f, %.4f" {*}$point $source_size $volts]
    }
    close $handle
    set source_args [list VSRC=$source_file]
  }
  set solver_log $output_dir/$level.$mode.$rail.log
  if {[catch {exec env DB=$::env(DB) NET=$rail VOLTS=$supply_volts POWERS=$power_file \
      VOLTAGE_FILE=$voltage_file {*}$source_args \
      openroad -exit -no_init -threads [ord::thread_count] $script_dir/ir_solve.tcl > $solver_log 2>@1} message]} {
    fail "the solver on $rail stopped ($solver_log): $message"
  }
  set handle [open $solver_log]
  set solver_output [read $handle]
  close $handle
  if {![regexp {SOLVED} $solver_output]} {
    fail "the solver on $rail did not finish ($solver_log)"
  }

  # Worst voltage at a terminal of a cell or macro that draws current, and at the standard cells alone
  if {![file exists $voltage_file]} {
    fail "analyze_power_grid wrote no voltages for $rail"
  }
  set worst ""
  set worst_cell 0.0
  set handle [open $voltage_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {![dict exists $powered [lindex $fields 0]]} {
      continue
    }
    set value [lindex $fields end]
    set drop [expr {$rail eq "VDD" ? $volts - $value : $value - $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set worst_line $line
    }
    if {$drop > $worst_cell && [lindex $fields 0] ni $macros} {
      set worst_cell $drop
    }
  }
  close $handle
  if {$worst eq ""} {
    fail "no terminal voltages for $rail in $voltage_file"
  }
  set drop_mv [expr {1e3 * $worst}]
  set drop_pct [expr {100.0 * $worst / $supply_volts}]
  set rail_verdict [expr {$drop_pct <= $limit ? "PASS" : "FAIL"}]
  if {$rail_verdict eq "FAIL"} {
    set verdict FAIL
  }
  puts [format "METRIC %s_sources %d" $rail [llength $points]]
  puts [format "METRIC %s_drop_mv %.3f" $rail $drop_mv]
  puts [format "METRIC %s_drop_pct %.3f" $rail $drop_pct]
  puts [format "METRIC %s_cell_drop_mv %.3f" $rail [expr {1e3 * $worst_cell}]]
  lassign [split $worst_line ,] worst_inst - worst_layer worst_x worst_y
  puts [format "ir drop %s %s %s: %s, %.2f mV (%.3f%% of %.2f V, limit %.1f%%) at %s (%.2f, %.2f) on %s" \
    $level $mode $rail $rail_verdict $drop_mv $drop_pct $supply_volts $limit $worst_inst $worst_x $worst_y $worst_layer]
}

puts [format "ir drop %s %s: %s, %.1f mW at %.2f times the %.1f mW peak (%s corner, %s, parasitics %s)" \
  $level $mode $verdict [expr {$peak_scale * $power_mw}] $peak_scale $power_mw $corner \
  [expr {[llength $slices] ? "[llength $slices] slices as blocks" : "[llength $srams] SRAMs at $sram_mw mW"}] $parasitics]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
