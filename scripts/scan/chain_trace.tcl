# Scan chains and clock phases traced through a database's connectivity
# Environment: DATABASE (odb file), TRACE (output file), NETLIST (optional Verilog netlist to write)
# Run: openroad -exit -no_init -threads 4 scripts/scan/chain_trace.tcl

set database $::env(DATABASE)
set trace_file $::env(TRACE)
if {![file exists $database]} {
  puts "TRACE-ERROR missing database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc failure {message} {
  puts "TRACE-ERROR $message"
  incr ::failures
}

# Cell roles by master name
proc cell_kind {master_name} {
  if {[regexp {^(INV|CKINV)} $master_name]} {
    return inv
  }
  if {[regexp {^(BUF|HB[0-9]|CKBUF)} $master_name]} {
    return buf
  }
  if {[regexp {^ICG} $master_name]} {
    return gate
  }
  if {[regexp {^AO22} $master_name]} {
    return mux
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
    return flop
  }
  return other
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan endpoints reachable from a net through buffers and inverters: SI pins, scan_out ports and
# the scan_in pins of hardened blocks. Branches that end in functional logic are dropped.
proc scan_endpoints {net parity depth} {
  set endpoints {}
  if {$net eq "NULL" || $depth > 64} {
    return $endpoints
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]]} {
      lappend endpoints [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend endpoints [list block $iterm $parity]
      }
      continue
    }
    set kind [cell_kind [master_of $inst]]
    if {$kind eq "flop" && $pin eq "SI"} {
      lappend endpoints [list flop $inst $parity]
    } elseif {$kind eq "inv" || $kind eq "buf"} {
      set next_parity [expr {$kind eq "inv" ? 1 - $parity : $parity}]
      lappend endpoints {*}[scan_endpoints [output_net $inst] $next_parity [expr {$depth + 1}]]
    }
  }
  return $endpoints
}

# Clock source of a clock pin in test: walk back through buffers, inverters and clock gates, take
# the test input of each clock mux, and stop at a phase driver or a port.
proc clock_source {iterm} {
  set parity 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list none 0]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port:[$bterm getName] $parity]
        }
      }
      return [list none $parity]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {u_phase[./]u_phase(\d)$} $name -> phase]} {
      return [list phase$phase $parity]
    }
    switch [cell_kind [master_of $inst]] {
      inv {
        set parity [expr {1 - $parity}]
        set net [[$inst findITerm A] getNet]
      }
      buf {
        set net [[$inst findITerm A] getNet]
      }
      gate {
        set net [[$inst findITerm CLK] getNet]
      }
      mux {
        set net [[$inst findITerm B1] getNet]
      }
      default {
        return [list cell:$name $parity]
      }
    }
  }
  return [list loop $parity]
}

set out [open $trace_file w]
puts $out "database $database"
puts $out "design [$block getName]"

# Flops and their clock sources
set flops {}
foreach inst [$block getInsts] {
  if {[cell_kind [master_of $inst]] eq "flop"} {
    lappend flops $inst
  }
}
set clock_groups [dict create]
foreach inst $flops {
  lassign [clock_source [$inst findITerm CLK]] source parity
  set key "$source [expr {$parity ? {falling} : {rising}}]"
  dict lappend clock_groups $key [$inst getName]
}
dict for {key names} $clock_groups {
  puts $out "clock_group $key [llength $names]"
}
foreach inst $flops {
  lassign [clock_source [$inst findITerm CLK]] source parity
  puts $out "flop [$inst getName] [master_of $inst] $source $parity"
}

# Hardened blocks: clock source and scan pins
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
    lappend blocks $inst
    lassign [clock_source [$inst findITerm clk]] source parity
    puts $out "block [$inst getName] [master_of $inst] $source $parity"
  }
}

# Chains, one per scan_in port bit, in shift order
set on_chain [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  set parity 0
  set elements {}
  set end ""
  while {1} {
    set endpoints [scan_endpoints $net $parity 0]
    if {[llength $endpoints] != 1} {
      set found {}
      foreach endpoint $endpoints {
        lassign $endpoint type object
        lappend found [expr {$type eq "flop" ? [$object getName] : $type eq "block" ? [[$object getInst] getName] : $object}]
      }
      failure "chain from scan_in\[$bit\]: [llength $endpoints] scan endpoints after [llength $elements] elements: $found"
      set end none
      break
    }
    lassign [lindex $endpoints 0] type object parity
    if {$type eq "port"} {
      set end $object
      break
    }
    if {$type eq "block"} {
      set inst [$object getInst]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> block_bit
      lappend elements [list block "[$inst getName] $block_bit" $parity]
      set net [[$inst findITerm "scan_out\[$block_bit\]"] getNet]
      set parity 0
      continue
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      failure "chain from scan_in\[$bit\] reaches $name a second time"
      set end none
      break
    }
    dict set on_chain $name $bit
    lappend elements [list flop $name $parity]
    set net [[$object findITerm QN] getNet]
    set parity [expr {1 - $parity}]
  }
  puts $out "chain $bit scan_in\[$bit\] $end [llength $elements] $parity"
  foreach element $elements {
    lassign $element type name parity
    puts $out "element $bit $type $name $parity"
  }
}

foreach inst $flops {
  if {![dict exists $on_chain [$inst getName]]} {
    puts $out "off_chain [$inst getName] [master_of $inst]"
  }
}
close $out

# Netlist for simulation, without cells that have no signal pins (taps, fill, decaps)
if {[info exists ::env(NETLIST)]} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals == 0 && [lsearch -exact $physical [$master getName]] < 0} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
}

if {$failures > 0} {
  puts "TRACE-ERROR $failures problems in $database"
  exit 1
}
puts "Traced $database into $trace_file"
