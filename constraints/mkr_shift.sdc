# ==============================================================================
# mkr_shift.sdc  Scan shift mode constraints of the key resolver
# ==============================================================================

set shift_period 10000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name clk_fab -period $shift_period [get_ports clk_fab]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The raw reset pins bypass the reset synchronizers so that the tester controls them
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Derates and design rules
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays take 10%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

set_max_transition 160 [current_design]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk clk_fab}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Scan ports (south)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference   [at_mean_arrival clk]
set fabric_reference [at_mean_arrival clk_fab]

# Chains 0 to 6 hold core registers and chain 7 the fabric registers
set_input_delay  {*}$core_reference   -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_reference   -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$fabric_reference -max 500 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_reference -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$core_reference   -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_reference   -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$fabric_reference -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_reference -min 0   [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

set core_inputs    [get_ports {req_valid req_data[*] seg_ready}]
set core_outputs   [get_ports {req_ready seg_valid seg_data[*]}]
set fabric_inputs  [get_ports {fab_arready fab_rvalid fab_rdata[*] fab_rid[*] fab_rresp[*] fab_rlast}]
set fabric_outputs [get_ports {fab_arvalid fab_araddr[*] fab_arid[*] fab_arlen[*] fab_rready}]

set_input_delay  {*}$core_reference   -max 500 $core_inputs
set_input_delay  {*}$core_reference   -min 0   $core_inputs
set_output_delay {*}$core_reference   -max 500 $core_outputs
set_output_delay {*}$core_reference   -min 0   $core_outputs
set_input_delay  {*}$fabric_reference -max 500 $fabric_inputs
set_input_delay  {*}$fabric_reference -min 0   $fabric_inputs
set_output_delay {*}$fabric_reference -max 500 $fabric_outputs
set_output_delay {*}$fabric_reference -min 0   $fabric_outputs

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Each chain stays inside one domain, so only the functional crossings remain.
# They are bounded by one shift period, as in functional mode by one core period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_fab]
# The same bound from fabric to core
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk]
# The testers' two clocks are unrelated, so no hold check spans them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_fab]
# The same for the fabric to core crossings
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Raw resets (south)
# ------------------------------------------------------------------------------

# With scan_mode high the raw reset pins drive every reset and the port gates
# directly, and the tester changes them like any other input.
set_input_delay {*}$core_reference   -max 500 [get_ports rst_n]
set_input_delay {*}$core_reference   -min 0   [get_ports rst_n]
set_input_delay {*}$fabric_reference -max 500 [get_ports rst_fab_n]
set_input_delay {*}$fabric_reference -min 0   [get_ports rst_fab_n]
