# ============================================================================
# kaval_dte.shift.sdc
# Scan shift mode constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every clock mux selects scan_clk, the reset synchronisers are
# held released, and flops and clock gates take their scan paths.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped low while the tester shifts.
set_case_analysis 0 [get_ports {clk_core clk_atb clk_ring}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk: chain pins
# ----------------------------------------------------------------------------

# The tester drives and strobes the chain pins within a quarter of the
# scan_clk period.
set scan_edge [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_edge -max 2500 [get_ports scan_in*]
set_input_delay  {*}$scan_edge -min 0    [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 2500 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional pins
# ----------------------------------------------------------------------------

# The tester holds the functional inputs still and does not read the
# functional outputs while it shifts, and the reset pins only reach logic
# that test_mode overrides. All are bounded by the scan_clk period.
set held_inputs  [get_ports {cmt_* atb_* ring_* rst_*} -filter "direction == input"]
set held_outputs [get_ports {atb_* ring_*} -filter "direction == output"]

# Functional inputs held still during shift
set_max_delay 10000 -ignore_clock_latency -from $held_inputs
# No hold check on a pin held still
set_false_path -hold -from $held_inputs

# Functional outputs not read during shift
set_max_delay 10000 -ignore_clock_latency -to $held_outputs
# No hold check on a pin not read
set_false_path -hold -to $held_outputs
