# ==============================================================================
# kaval_dte_1g_b12.limits.toml
# Kaval-DTE 1 GHz grade, twelve-bank derivative: sign-off limits
# ==============================================================================

# The specification's limits for the derivative with NUM_BANKS = 12 (1,536
# table entries, twelve 128x64 table register files and the same two 64x64
# packet-buffer register files). Clocks, uncertainties, port budgets, macro
# figures, workload, IR drop, top layer and throughput are those of the
# seven-bank 1 GHz grade. The derivative has an outline of its own, derived
# from its netlist at 54% starting utilisation and fixed at release 3.0.

kind  = "block"
kit   = "asap7"
# about 69,000 placed instances estimated; twice that, rounded up
cells = 140000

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

# the derivative's die as fixed from its netlist at 54% (130.302 x 182.520 um)
[[goal]]
figure = "die_area_um2"
max    = 23782.8

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

# Setup on every func path at SS and hold at every corner and mode, kept
# above zero for the flat timing of a cluster top (release 3.1)
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.025

[[goal]]
figure = "hold_slack_ns"
min    = 0.0069
