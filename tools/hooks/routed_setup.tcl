# ==============================================================================
# routed_setup.tcl  Setup repair after the electrical edits, by laypnr
# ==============================================================================

set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing \
    -rounds      2 \
    -skip_hold \
    -skip_design \
    -repair_args {-skip_pin_swap}
