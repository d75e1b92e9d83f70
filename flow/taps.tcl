source [file join [file dirname [info script]] common.tcl]

open_stage 4_pdn

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

save_stage 5_taps
