# Well taps and end caps
source [file join [file dirname [info script]] setup.tcl]

load_stage macros

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo
global_connect

save_stage taps
