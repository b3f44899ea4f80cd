# ==============================================================================
# kaval_dte_1g.limits.toml
# Kaval-DTE 1 GHz speed grade sign-off limits
# ==============================================================================

# The specification's limits with clk_core at 1 GHz and clk_atb at 500 MHz.
# Port budgets stay in absolute time, because the abutted load-store unit,
# the trace funnel and the ring do not change with this block's grade.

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

# 2.0 and 1.5 mW at 900 MHz, scaled with frequency to 1 GHz and rounded up.
# Power is judged on the bench's full-load run, four operations every
# clk_core cycle, over the whole run.
[power]
macro_mw.fakeregfile_128x64 = 2.23
macro_mw.fakeregfile_64x64  = 1.67
workload = "+test=workload"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_atb"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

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

# the 900 MHz grade's die (109.566 x 153.360 um), so that either grade fills
# the same place in the cluster
[[goal]]
figure = "die_area_um2"
max    = 16803.1

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Full-load power, the macro figures above included (release 2.1: 79.3 mW)
[[goal]]
figure = "power_mw"
max    = 55.0
