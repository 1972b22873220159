# ==============================================================================
# mkr_metal.toml  Sign-off of the metal-only revision
# ==============================================================================

include = "signoff/mkr.limits.toml"
design  = "$source/design.json"

# The patched RTL and testbench, copied and patched by make
[vars]
source = "build/mkr_metal/src"

# The patch is proved against the patched RTL as synthesized anew
[files]
synth = "build/mkr_metal/1_synth.v"
def   = "build/mkr_metal/6_final.def"
gds   = "build/mkr_metal/6_final.gds"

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
stage  = "layout"
reason = "scan flops are swapped in and their chains stitched by location after placement and ordered by clock leaf after the clock tree; the patched RTL is synthesized without scan"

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
reason = "the fabric reset reaches the fabric registers through the asynchronous clear of its synchronizer's second stage, which asserts their synchronous reset at once as the interface datasheet requires; its release is synchronized"

# ------------------------------------------------------------------------------
# Metal-only bounds
# ------------------------------------------------------------------------------

[frozen]
start  = "build/mkr_eco/6_final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only change on the ECO revision: spare cells take the patch, and only the nets whose pins changed are routed again, on M1 to M4"

[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0
