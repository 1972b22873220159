# ==============================================================================
# wiring_check.tcl  Opens and shorts of the routed wires, by laypnr
# ==============================================================================

set faults [check_wiring]
