# ==============================================================================
# kaval_dte.limits.toml
# Kaval-DTE sign-off limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# ------------------------------------------------------------------------------
# Macro power for IR drop
# ------------------------------------------------------------------------------

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64  = 1.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name           = "clk_atb"
modes          = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.0667]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# commit input, west
[[timing.port]]
name     = "cmt_*"
modes    = ["func"]
input_ns = [0.0, 0.445]

# ATB, east
[[timing.port]]
name      = "atb_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.22]

# register ring, north
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every port
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# four commit operations every clk_core cycle
[[goal]]
figure = "bench_ops_per_kcycle"
min    = 4000

# one ATB beat every clk_atb cycle while packets wait
[[goal]]
figure = "bench_atb_beats_per_kcycle"
min    = 1000

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# fixed at RTL freeze: 1.4:1, long side west, 54% starting utilisation of the
# frozen netlist (die 109.566 x 153.360 um)
[[goal]]
figure = "die_area_um2"
max    = 16803.1
