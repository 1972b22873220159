# ==============================================================================
# mkr.toml  Sign-off configuration of the key resolver block
# ==============================================================================

include = "signoff/mkr.limits.toml"
design  = "design.json"

[files]
synth = "build/mkr/1_synth.v"
def   = "build/mkr/6_final.def"
gds   = "build/mkr/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mkr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mkr_shift.sdc"]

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
reason = "scan flops are swapped in and their chains stitched by location after placement"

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
