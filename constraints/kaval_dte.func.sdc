# ============================================================================
# kaval_dte.func.sdc
# Functional mode constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the clock muxes pass the domain clocks, and the scan
# enables of flops and clock gates are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk_core and clk_atb come from one PLL with rising edges aligned at the
# pins, so their crossings are timed as synchronous paths both ways.
create_clock -name clk_core -period 1000 -waveform {0 500}   [get_ports clk_core]
create_clock -name clk_atb  -period 2000 -waveform {0 1000}  [get_ports clk_atb]
create_clock -name clk_ring -period 10000                    [get_ports clk_ring]

set_clock_uncertainty -setup 30   [get_clocks clk_core]
set_clock_uncertainty -setup 60   [get_clocks clk_atb]
set_clock_uncertainty -setup 300  [get_clocks clk_ring]
set_clock_uncertainty -hold  8    [get_clocks {clk_core clk_atb clk_ring}]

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
# clk_core: commit input, west
# ----------------------------------------------------------------------------

set core_edge [at_mean_arrival clk_core]
set commit_inputs [get_ports cmt_*]

set_input_delay {*}$core_edge -max 445 $commit_inputs
set_input_delay {*}$core_edge -min 0   $commit_inputs

# ----------------------------------------------------------------------------
# clk_atb: trace port, east
# ----------------------------------------------------------------------------

set atb_edge    [at_mean_arrival clk_atb]
set atb_inputs  [get_ports atb_* -filter "direction == input"]
set atb_outputs [get_ports atb_* -filter "direction == output"]

set_input_delay  {*}$atb_edge -max 1000 $atb_inputs
set_input_delay  {*}$atb_edge -min 0    $atb_inputs
set_output_delay {*}$atb_edge -max 1220 $atb_outputs
set_output_delay {*}$atb_edge -min 0    $atb_outputs

# ----------------------------------------------------------------------------
# clk_ring: register ring, north
# ----------------------------------------------------------------------------

set ring_edge    [at_mean_arrival clk_ring]
set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

set_input_delay  {*}$ring_edge -max 4500 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 4500 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# clk_ring crossings
# ----------------------------------------------------------------------------

# clk_ring is asynchronous to both trace clocks. Single levels cross through
# two-flop synchronisers and words only as held data behind a synchronised
# handshake, so every crossing is bounded by one clk_core period, which
# keeps the bits of a word together, and has no hold check.

# Configuration and toggles from the ring node into clk_core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# No hold check between clocks without an edge relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Status copies and acknowledges from clk_core to the ring node
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# No hold check between clocks without an edge relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Configuration and toggles from the ring node into clk_atb
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_atb]
# No hold check between clocks without an edge relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_atb]

# Acknowledges from clk_atb to the ring node
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_atb] -to [get_clocks clk_ring]
# No hold check between clocks without an edge relation
set_false_path -hold -from [get_clocks clk_atb] -to [get_clocks clk_ring]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset pin asserts the synchroniser of its domain at once, and two
# flop stages release it, so the pin is bounded like a crossing, within one
# period of its own clock.

# rst_core_n within one clk_core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
# No removal check at an asynchronous pin
set_false_path -hold -from [get_ports rst_core_n]

# rst_atb_n within one clk_atb period
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_atb_n]
# No removal check at an asynchronous pin
set_false_path -hold -from [get_ports rst_atb_n]

# rst_ring_n within one clk_ring period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
# No removal check at an asynchronous pin
set_false_path -hold -from [get_ports rst_ring_n]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# The tester holds scan_clk low in functional mode.
set_case_analysis 0 [get_ports scan_clk]

# Chain inputs are held still in functional mode; bounded by the ring period
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
# No hold check on a pin held still
set_false_path -hold -from [get_ports scan_in*]

# Chain outputs are not read in functional mode; bounded by the ring period
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
# No hold check on a pin not read
set_false_path -hold -to [get_ports scan_out*]
