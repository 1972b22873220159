# ==============================================================================
# routed_repair.tcl  Timing repair on extracted wires, by laypnr
# ==============================================================================

set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing \
    -rounds       $routed_repair_rounds \
    -hold_margin  $hold_margin \
    -repair_args  {-skip_pin_swap} \
    -hold_args    {-skip_pin_swap}
