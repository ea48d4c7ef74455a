# Constraints of one mode for the hand-off, with the clock arrivals that the SDC takes from the
# routed layout written out as numbers
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
load_stage final SS
read_spef $build_dir/final.spef
set ::env(ZFE_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp $build_dir/${level}_$mode.sdc
