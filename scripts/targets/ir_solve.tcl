# Static IR solve of one supply net on the database alone, called by ir_drop.tcl
# Usage: DB=... NET=VDD VOLTS=0.63 POWERS=instances.tsv VOLTAGE_FILE=... [VSRC=points.vsrc]
#   openroad -exit -no_init scripts/targets/ir_solve.tcl
# Without VSRC the net is fed over all of its pins.

proc fail {message} {
  puts "ir solve: FAIL ($message)"
  exit 1
}

foreach name {DB NET VOLTS POWERS VOLTAGE_FILE} {
  if {![info exists ::env($name)]} {
    fail "$name unset"
  }
}
if {[catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Layer and via resistances, per square and per cut, as the kit gives them. The platform's
# setRC.tcl holds the same values per micron of minimum width for M1 to M7, and none for M8 and M9.
set kit_ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
dict for {layer_name ohms} $kit_ohms {
  [$tech findLayer $layer_name] setResistance $ohms
}

# Instance powers
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [$inst getName] [$inst getName]
  dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set handle [open $::env(POWERS)]
gets $handle
set total 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name watts
  if {![dict exists $names $name]} {
    fail "no instance $name"
  }
  set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
  set total [expr {$total + $watts}]
}
close $handle
if {$total <= 0} {
  fail "no power in $::env(POWERS)"
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(VOLTS)
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0.0
  }
}

set source_args {}
if {[info exists ::env(VSRC)]} {
  set source_args [list -vsrc $::env(VSRC)]
}
file delete $::env(VOLTAGE_FILE)
if {[catch {analyze_power_grid -net $::env(NET) {*}$source_args -voltage_file $::env(VOLTAGE_FILE)} message]} {
  fail "analyze_power_grid on $::env(NET): $message"
}
puts [format "SOLVED %s with %.3f mW" $::env(NET) [expr {1e3 * $total}]]
