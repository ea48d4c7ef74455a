# Top netlist and estimated top parasitics from a placed database, for flat timing before the top is routed
# Usage: TOP_DB=build/flat/inputs/top_placed.odb OUT_DIR=build/flat/estimate openroad -exit -no_init scripts/timing/flat_prepare.tcl

set ::env(LEVEL) zfe_top
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/setup.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

source $platform_dir/liberty_suppressions.tcl
foreach file [library_files SS] {
  read_liberty $file
}
read_db $::env(TOP_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Taps and fill have no Liberty view, so the netlist leaves them out.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/top.v

# Placement estimate of every top net, the clock tree's on M5 as the flow estimates it
estimate_parasitics -placement -spef_file $out_dir/top_estimated.spef
puts "prepared $out_dir/top.v and $out_dir/top_estimated.spef from $::env(TOP_DB)"
