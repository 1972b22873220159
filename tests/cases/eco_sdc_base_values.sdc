# ==============================================================================
# eco_sdc_base_values.sdc  ECO constraints left at the base values
# ==============================================================================

source constraints/mkr_func.sdc

# ------------------------------------------------------------------------------
# Targets of the base revision
# ------------------------------------------------------------------------------

set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition 160 [current_design]
