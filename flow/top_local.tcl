# Trees for the nets of the builder's own clones
# The tree builder clones a clock gate or a tap for sinks that it sets apart, and leaves the clone's
# net without a tree. Each such net gets one here, in a session of its own.
source [file join [file dirname [info script]] setup.tcl]

define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
  foreach file [concat [library_files $corner] [macro_libraries $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/tree.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
read_constraints

set block [ord::get_db_block]

proc unbuilt_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {![string match clone_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set registers 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          incr registers
        }
      }
      if {$registers > 4} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return $nets
}

# Each net gets a buffer at its driver first, and the tree is built from the buffer's net. The
# builder's dummy loads crash in a second session, so they are left out here.
set trunk_master [[ord::get_db] findMaster $tree_buffer]
set nets {}
foreach name [unbuilt_nets] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set box [$driver getBBox]
  set buffer [odb::dbInst_create $block $trunk_master clock_clone_root_[llength $nets]]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block clock_clone_root_[llength $nets]_net]
  $root_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $root_net
  lappend nets [$root_net getName]
}
puts "Clone nets without a tree: [llength $nets]: [join $nets]"
if {[llength $nets]} {
  estimate_parasitics -placement
  clock_tree_synthesis -clk_nets [join $nets] -buf_list $tree_buffer -root_buf $tree_buffer \
    -sink_clustering_enable -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
    -apply_ndr none -dont_use_dummy_load
  detailed_placement
  check_placement
}

# Sinks far from their tree buffer (flow/leaf_split.tcl). On run top_route_16 one buffer of the
# tap beside slice 4 stood 65 um from the nine beat delay registers that it drove, and they read
# 62 to 65 ps of clock slew at TT in sign-off (limit 60 ps).
source $flow_dir/leaf_split.tcl
set far_splits [split_far_sinks clkbuf_* 45.0 $tree_buffer clock_far]
puts "Far sinks: $far_splits buffers"
if {$far_splits} {
  detailed_placement
  check_placement
}

save_stage local
