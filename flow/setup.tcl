# Paths, libraries and parasitics shared by the openroad stages
set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir $project_root/build/$level

source $flow_dir/${level}.tcl

proc library_files {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {L R SL} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  lappend files $lib_dir/fakeram_256x128.lib
  return $files
}

proc read_libraries {{corner SS}} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach file [library_files $corner] {
    read_liberty $file
  }
  foreach file [macro_libraries $corner] {
    read_liberty $file
  }
}

proc lef_files {} {
  set lef_dir $::platform_dir/lef
  set files [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend files $lef_dir/fakeram_256x128.lef
  return [concat $files [macro_lefs]]
}

proc read_physical {} {
  foreach file [lef_files] {
    read_lef $file
  }
}

# Cells that repair may not pick: the platform's weak and hold cells, scan flops and clock gates
# (placed by their own steps), and flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}

proc load_netlist {} {
  read_libraries SS
  read_physical
  read_verilog $::build_dir/synth.v
  link_design $::level
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc load_stage {name {corner SS}} {
  read_libraries $corner
  read_db $::build_dir/$name.odb
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_dont_use $::dont_use_cells
}

proc read_constraints {} {
  if {[info exists ::env(SDC_OVERRIDE)]} {
    read_sdc $::env(SDC_OVERRIDE)
  } else {
    read_sdc $::sdc_file
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

proc fail {message} {
  puts "FLOW-ERROR $message"
  exit 1
}

# Database units per micron, and a snap to a grid in microns
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc um {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_nearest {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
