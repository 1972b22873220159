# ==============================================================================
# mkr_func.sdc  Functional mode constraints of the key resolver
# ==============================================================================

set core_period   1111
set fabric_period 1250

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period $core_period   [get_ports clk]
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers, not the raw pins, drive the resets in functional mode
set_case_analysis 0 [get_ports scan_mode]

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
# Transport interface (west)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]

set_input_delay  {*}$core_reference -max 500 [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$core_reference -min 0   [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_reference -max 500 [get_ports req_ready]
set_output_delay {*}$core_reference -min 0   [get_ports req_ready]

# ------------------------------------------------------------------------------
# Translation interface (east)
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_reference -max 500 [get_ports seg_ready]
set_input_delay  {*}$core_reference -min 0   [get_ports seg_ready]
set_output_delay {*}$core_reference -max 500 [get_ports {seg_valid seg_data[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {seg_valid seg_data[*]}]

# ------------------------------------------------------------------------------
# Fabric interface (north)
# ------------------------------------------------------------------------------

set fabric_reference [at_mean_arrival clk_fab]
set fabric_inputs  [get_ports {fab_arready fab_rvalid fab_rdata[*] fab_rid[*] fab_rresp[*] fab_rlast}]
set fabric_outputs [get_ports {fab_arvalid fab_araddr[*] fab_arid[*] fab_arlen[*] fab_rready}]

set_input_delay  {*}$fabric_reference -max 500 $fabric_inputs
set_input_delay  {*}$fabric_reference -min 0   $fabric_inputs
set_output_delay {*}$fabric_reference -max 500 $fabric_outputs
set_output_delay {*}$fabric_reference -min 0   $fabric_outputs

# ------------------------------------------------------------------------------
# Scan ports (south)
# ------------------------------------------------------------------------------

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
# Clock-domain crossings
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Core to fabric carries Gray pointers, status bits
# and request FIFO words read behind a synchronized pointer, so the wire is
# bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_fab]
# Fabric to core carries the same kinds of signal and the response FIFO words,
# bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk]
# A hold check between unrelated edges has no meaning, so it is dropped on the
# bounded core to fabric crossings.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_fab]
# The same for the fabric to core crossings
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Raw resets (south)
# ------------------------------------------------------------------------------

# rst_n and rst_fab_n are asserted asynchronously and released through the reset
# synchronizers, and they also gate req_ready, seg_valid, fab_arvalid and
# fab_rready at the ports so that these fall in the cycle of the assertion. The
# wire to the synchronizers and through the port gates is bounded by one core
# period, the shorter one.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rst_fab_n}]
# No clock launches the raw resets, so they get no hold check.
set_false_path -hold -from [get_ports {rst_n rst_fab_n}]
