# Scan flops in place of the synthesized flops, pin for pin
source [file join [file dirname [info script]] setup.tcl]

load_stage taps
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_net]
if {$scan_enable eq "NULL"} {
  fail "scan enable net $scan_enable_net not found"
}

proc excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SDFH computes QN = !(SE ? SI : D), so with SE low it is the DFFHQN it replaces
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {![dict exists $scan_master_map $master_name] || [excluded $name]} {
    continue
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_master_map $master_name]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Nothing left that a chain cannot hold
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]]
      && ![string match ICG* [$master getName]] && ![excluded [$inst getName]]} {
    fail "flop [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "Swapped $swapped flops for scan flops"
global_connect

save_stage scan
