# ==============================================================================
# taps.tcl  Row cuts around macros and well taps
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage pins

# The halo cuts the rows around each macro, so no cell sits in it
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

save_stage taps
