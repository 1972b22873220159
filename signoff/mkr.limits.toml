# ==============================================================================
# mkr.limits.toml  Sign-off limits of the key resolver block
# ==============================================================================

kind = "block"
kit  = "asap7"

# Planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
max_slew_ns = 0.160

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.005, 0.033]

[[timing.clock]]
name           = "clk_fab"
modes          = ["func"]
period_ns      = 1.250
uncertainty_ns = [0.005, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.005, 0.033]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "seg_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "fab_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ------------------------------------------------------------------------------
# Routing and power
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# IR drop and power at the slow corner, each SRAM taken as 1.5 mW more
[power]
corner = "SS"

[power.macro_mw]
fakeram_256x64    = 1.5
fakeram7_128x64   = 1.5
fakeram7_64x256   = 1.5
fakeram7_64x28    = 1.5
fakeregfile_64x64 = 1.5

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Segments issued per 1,000 cycles, all lookups hitting
[[goal]]
figure = "bench_segments_per_kcycle"
min    = 1000

# Direct-key hit latency, port registers included
[[goal]]
figure = "bench_direct_latency_cycles"
max    = 8

# Walk loop, one segment read to the next of the same context
[[goal]]
figure = "bench_walk_step_cycles"
max    = 5

# Outline fixed at RTL freeze: a core of 297.0 x 148.5 um (2:1, 54% utilization)
# inside a 1.35 um margin, so a die of 299.7 x 151.2 um
[[goal]]
figure = "die_area_um2"
min    = 45300
max    = 45330
