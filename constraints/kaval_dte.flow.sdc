# ============================================================================
# kaval_dte.flow.sdc
# Layout constraints covering both modes at once
# ============================================================================

# The functional constraints, then test_mode, scan_en and scan_clk set
# free, so that placement and repair see the shift paths and buffer the
# scan enable.
source [file join [file dirname [info script]] kaval_dte.func.sdc]

unset_case_analysis [get_ports {test_mode scan_en scan_clk}]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# scan_clk and the domain clocks meet only at the clock muxes, which pass
# one side at a time.
set_clock_groups -physically_exclusive \
  -group [get_clocks scan_clk] \
  -group [get_clocks {clk_core clk_atb clk_ring}]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

set scan_edge [at_mean_arrival scan_clk]

set_input_delay {*}$scan_edge -max 2500 [get_ports scan_en]
set_input_delay {*}$scan_edge -min 0    [get_ports scan_en]

# test_mode is a static strap that changes only with every clock stopped.
set_false_path -from [get_ports test_mode]

# ----------------------------------------------------------------------------
# Chain pins
# ----------------------------------------------------------------------------

# The functional constraints bound the chain pins without a hold check. The
# layout must repair their shift hold, so those bounds are taken back and
# the chain pins get the shift budgets against scan_clk.
unset_path_exceptions -setup -from [get_ports scan_in*]
unset_path_exceptions -hold  -from [get_ports scan_in*]
unset_path_exceptions -setup -to   [get_ports scan_out*]
unset_path_exceptions -hold  -to   [get_ports scan_out*]

set_input_delay  {*}$scan_edge -max 2500 [get_ports scan_in*]
set_input_delay  {*}$scan_edge -min 0    [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 2500 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0    [get_ports scan_out*]
