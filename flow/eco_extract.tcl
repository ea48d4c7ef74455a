# Extracted parasitics of the routed ECO, in a session of their own
# Extraction rewrites the wires that it reads and drops the router's patches (the RECT shapes that
# mend minimum area) from the database. The hold stage extracted in its own session before, so
# every net that it did not route again lost its patches: eco_routed.odb held 37,460 of them and
# eco_hold.odb 129, and sign-off's routing check found 14,169 M2 shapes under minimum area. Here
# the extraction reads eco_routed.odb in a session that saves no database, and the hold stage
# reads the SPEF.
source [file join [file dirname [info script]] setup.tcl]

# The corners and libraries of the hold stage, whose extraction this was
define_corners SS TT FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS TT FF} {
  foreach file [concat [library_files $corner] [macro_libraries $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $build_dir/eco_routed.odb
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_hold.spef
