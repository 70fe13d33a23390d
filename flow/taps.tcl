# ------------------------------------------------------------------
# taps.tcl
# Well taps and row end caps
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage pdn

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

require_supplies floorplan

save_stage taps
