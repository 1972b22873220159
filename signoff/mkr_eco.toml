# ==============================================================================
# mkr_eco.toml  Sign-off configuration of the key resolver's ECO revision
# ==============================================================================

include = "signoff/mkr.limits.toml"
design  = "design.json"

# The constraint audit walks each port's paths one at a time, and on run 52
# it had covered 434 of the 653 ports' second pass when the standard hour ran
# out, so every time-out is tripled
patience = 3

# The ECO is proved against the base's final netlist, which holds the scan
# chains
[files]
synth = "build/mkr/6_final.v"
def   = "build/mkr_eco/6_final.def"
gds   = "build/mkr_eco/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/mkr_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/mkr_eco_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros and their behavioural models
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "scan flops are swapped in and their chains stitched by location after placement and ordered by clock leaf after the clock tree, so the base's final netlist already holds them"

# ------------------------------------------------------------------------------
# Port drivers, loads and the ports that the locked budgets leave out
# ------------------------------------------------------------------------------

[[timing.port]]
name   = "clk*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["fab_arlen[2]", "fab_arlen[3]", "fab_arlen[4]", "fab_arlen[5]", "fab_arlen[6]", "fab_arlen[7]"]
reason = "context reads are one beat and line reads four, so the AXI burst length is 0 or 3 and its upper six bits stay low"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_fetch.core_request", "u_fetch.fabric_done", "u_fetch.fabric_hold", "u_fetch.fabric_open",
          "u_fetch.u_request_fifo.read_gray", "u_fetch.u_request_fifo.write_gray",
          "u_fetch.u_response_fifo.read_gray", "u_fetch.u_response_fifo.write_gray"]
reason = "status bits of the reset and flush handshake, and Gray-coded FIFO pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_fetch.core_reset_flag"]
reason = "the core-in-reset status bit, synchronized into the fabric domain by two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
to     = ["u_fetch.u_fabric_reset_sync.stage1", "u_fetch.u_fabric_reset_sync.stage2"]
reason = "the fabric reset, asserted asynchronously and released through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the core reset, asserted asynchronously and released through its two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fetch.u_request_fifo.g_entry[*].word", "u_fetch.u_response_fifo.g_entry[*].word"]
reason = "FIFO words, written before the Gray write pointer that makes them visible passes its synchronizer, and read only while the synchronized pointers show them full"

[[crossing]]
scheme = "other"
from   = ["rst_fab_n"]
reason = "the fabric reset clears its synchronizer's second stage asynchronously, which puts the fabric registers into their synchronous reset at once, and gates fab_arvalid and fab_rready at the ports, as the interface datasheet requires; each register that it reaches is reset at the next edge whatever it captures, the FIFO pointers and entries, which no reset clears, take their enables from registers alone, and the release is synchronized"

# ------------------------------------------------------------------------------
# ECO bounds
# ------------------------------------------------------------------------------

[frozen]
start = "build/mkr/6_final.def"
keep  = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added_resized"
value  = "cells_added + cells_resized"
max    = 2000

[[goal]]
figure = "cells_moved"
max    = 400
