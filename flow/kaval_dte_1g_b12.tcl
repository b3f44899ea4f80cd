# ============================================================================
# kaval_dte_1g_b12.tcl
# Layout settings of the twelve-bank derivative
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# Outline fixed from the twelve-bank netlist at 54% (core width and height
# in um)
set frozen_core       {128.142 180.360}

# ============================================================================
# Pins
# ============================================================================

set pin_plan          constraints/kaval_dte_1g_b12.pins.tsv

# The seven-bank plan on the wider die: pins keep their offsets from the
# west end of the north edge and from the south end of the east edge, pins
# in the east half of the north edge keep theirs from its east end (20.736
# um further), and scan_en keeps its offset from the edge's middle.
set ring_out_east     127.020
set held_pins         {
  {rst_atb_n   right 75.276}
  {clk_atb     right 111.372}
  {scan_in     top   2.028   0.096 {7 6 5 4}}
  {scan_out    top   14.700  0.096 {7 6 5 4 3 2 1 0}}
  {scan_en     top   67.980}
  {rst_ring_n  top   114.636}
  {test_mode   top   116.844}
  {scan_clk    top   118.572}
  {clk_ring    top   118.668}
  {scan_in     top   127.596 0.096 {3 2 1 0}}
}

# ============================================================================
# Placement
# ============================================================================

# The lone third column walls the east region off from the middle one, and
# only M6 crosses it. The east units are held east of it while the placer
# spreads them.
set east_fence        1

# ============================================================================
# Placement: spare cells
# ============================================================================

# The core split 9 by 13
set spare_pitch       {14.238 13.874}

# ============================================================================
# Clock trees
# ============================================================================

# With RVT gates clk_core's mean sat at the 350 ps limit on this die, and
# clk_atb padded to meet it went over. SLVT gates took the mean to about
# 300 ps, and the small trees may stop up to 32 ps ahead of it.
set clock_pad_lead    20
set clock_gate_flavour SL

# ============================================================================
# Routing
# ============================================================================

# Repair nets from the west region to the return crossbar routed longer
# than estimated
set eco_slew_rounds   4

# The trunks to the middle and east gates routed up to 40 ps later than
# estimated, so after routing the buffers behind the latest 1% of the
# registers take the root cell, and the branches more than 30 ps before the
# latest register are padded up to it.
set eco_balance_window 30
set eco_tail_share    99

# ============================================================================
# Clock trees: branch balance and table read aim
# ============================================================================

# The tree builder left the branches nearest the clk_core root up to 50 ps
# before the row groups of the middle column. Early branches are padded at
# their gate up to the 90th percentile of the branch means, and each
# table's read port is aimed ahead of its own bank's registers that capture
# its read data (newest_entry and the result registers).
set balance_percentile 90
set trunk_min_span    10
set macro_read_aim    capture
set macro_read_reserve 10

# The derivative met every macro pin's lead with the legaliser's places
# (run 120), so its macro clock buffers and gates are left where it puts
# them.
set macro_buffer_reach {}

# ============================================================================
# Repair margins
# ============================================================================

# The release holds setup at SS to +25 ps on every path and hold to the
# seven-bank grade's +6.9 ps, so repair keeps more than that in hand.
set cts_setup_margin  30
set hold_margin       12
set route_setup_margin 30
set eco_setup_margin  25

# Read-clock trims after routing keep every table loop at +45 ps or more
# on the flow's timing, for the +40 ps of the specification at sign-off.
set table_loop_floor  45

# ============================================================================
# Routed layout: table loops' hold cells
# ============================================================================

# Hold repair before routing leaves delay cells on the table loops for short
# paths that join them at their registers (123 ps on one bank of an earlier
# layout). After routing they come out of every loop and the short paths are
# padded on their own legs, with each clock cell and clock wire held.
set finish_source     5_4_loop_hold
set loop_hold_hooks   {tools/extraction.tcl}

# Hold that the padded short paths keep, in ps. The flow's extraction
# reads them up to 3 ps slower than sign-off's (run 106: 12.0 ps in the
# stage, +9.1 ps at sign-off on bank 6's newest_entry[3]).
set loop_hold_margin  16
