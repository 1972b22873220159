# ==============================================================================
# place.tcl  Timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_stage scan_swap
read_timing_views
read_mode func

set_routing_layers -signal $signal_layers -clock $clock_layers
# Clock wires are estimated on M5, where the tree will run
set_wire_rc -clock -layer M5

global_placement -timing_driven \
    -density      $place_density \
    -pad_left     $place_pad \
    -pad_right    $place_pad

save_stage place
