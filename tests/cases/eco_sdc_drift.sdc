# ==============================================================================
# eco_sdc_drift.sdc  ECO constraints with a changed scan input delay
# ==============================================================================

source constraints/mkr_shift.sdc

# ------------------------------------------------------------------------------
# Targets of the ECO revision
# ------------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]

# ------------------------------------------------------------------------------
# Drift
# ------------------------------------------------------------------------------

# A budget that the ECO must not change
set_input_delay {*}$core_reference -max 450 [get_ports {scan_in[0]}]
