# ==============================================================================
# mkr_eco_func.sdc  Functional mode constraints of the ECO revision
# ==============================================================================

# Every other constraint is the base revision's, read from its own file
source constraints/mkr_func.sdc

# ------------------------------------------------------------------------------
# Targets of the ECO revision
# ------------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
