# ============================================================================
# settings.tcl
# Layout settings by stage of the flow
# ============================================================================

# ============================================================================
# Design and folders
# ============================================================================

set design            kaval_dte
set level             [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "kaval_dte_1g"}]
set build_dir         [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set synth_dir         $build_dir/synth
set layout_dir        $build_dir/layout
set final_dir         $build_dir/final
set handoff_dir       $build_dir/handoff
set netlist           $synth_dir/$design.v
set unit_area         $synth_dir/unit_area.tsv
set flow_sdc          constraints/kaval_dte.flow.sdc
set threads           8

# ============================================================================
# Platform
# ============================================================================

set platform          $::env(FLOW_HOME)/platforms/asap7
set lib_dir           $platform/lib/NLDM
set tech_lef          $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs         {}
foreach flavour {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs        [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef]
set macro_libs        [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

# Slow, typical and fast corners of the three flavours the netlist mixes;
# the layout stages load slow and fast, the timing views one at a time.
foreach {corner letters} {slow SS typical TT fast FF} {
  set corner_libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend corner_libs($corner) \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${letters}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${letters}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${letters}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${letters}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${letters}_nldm_220123.lib
  }
}

# Delay cells wait for hold repair, DFFHQx4 has no scan twin, and scan
# flops and clock gates come only from the swap and the RTL.
set dont_use_cells    {*HB* DFFHQx4* SDF* ICG*}

# The platform gives M8 and M9 no resistance, so the extraction rules'
# values stand in.
set upper_layer_rc    {M8 8.4e-3 M9 8.9e-3}

# ============================================================================
# Floorplan
# ============================================================================

set site              asap7sc7p5t
set utilisation       0.54
set aspect            1.4
set core_margin       1.08

# Outline frozen at RTL freeze from the 7-bank netlist at 54% (core width
# and height in um); empty derives it from the netlist's area.
set frozen_core       {107.406 151.200}

# Signals from M1 to M7; M8 and M9 belong to the cluster grid
set signal_layers     M2-M7
set clock_layers      M4-M7

# ============================================================================
# Pins
# ============================================================================

# Edge pins are 24 nm wide on their layer's tracks and reach 84 nm into the
# die: M4 on the west and east edges, M5 on the north edge.
set pin_horizontal    M4
set pin_vertical      M5
set pin_depth         0.084

# Every pin's layer and shape as release 1.1 placed them, which the
# floorplan check holds the layout to
set pin_plan          constraints/kaval_dte.pins.tsv

# Space kept free of pins at each corner of the die
set pin_corner_space  2.0

# Commit port, west, centred on the edge. Each slot's fields stand together
# in ascending bit order (valid, store, size, addr, pc), slot 0 to the south.
# The cycle's context sits between slots 1 and 2, since its match gates all
# four slots. Six M4 tracks a pin give each slot 28.8 um, so its capture
# registers stand in one column behind its pins. The load-store unit abuts
# the commit span alone: rst_core_n and clk_core stand north of it, this
# many empty places apart, where the cluster can reach them.
set commit_pitch      0.288
set commit_gap        3
set core_pin_gaps     {14 6}

# ATB master, east, in index order from the south, above the packet
# buffer, so no pin lies on the buffer's span of the edge
set atb_pitch         0.192
set atb_ports         {atb_data atb_bytes atb_id atb_valid atb_ready atb_afvalid atb_afready}

# First ATB pin in um from the south edge, held at its release 1.1 place,
# a corner space above the packet buffer as it stood then
set atb_first_pin     59.148

# Register ring, north. The instances stand in one row, each east of the
# one before it, so ring_in takes the west end and ring_out the east end.
# The two groups mirror each other, which lets the nine wires from one
# instance's ring_out to the next one's ring_in nest without crossing.
set ring_pitch        0.192
set ring_in_west      3.036
set ring_out_east     106.284

# Pins that keep the places of release 1.0: port, edge, offset along the
# edge in um from the south or west, and for a bus the pitch and its bits
# in that order
set held_pins         {
  {rst_atb_n   right 75.276}
  {clk_atb     right 111.372}
  {scan_in     top   2.028   0.096 {7 6 5 4}}
  {scan_out    top   14.700  0.096 {7 6 5 4 3 2 1 0}}
  {scan_en     top   57.612}
  {rst_ring_n  top   93.900}
  {test_mode   top   96.108}
  {scan_clk    top   97.836}
  {clk_ring    top   97.932}
  {scan_in     top   106.860 0.096 {3 2 1 0}}
}

# ============================================================================
# Macros
# ============================================================================

set table_master      fakeregfile_128x64
set buffer_master     fakeregfile_64x64

# Table columns hold at most four macros (134.4 um) and come in back to
# back pairs: column A with its pins west, column B mirrored with its pins
# east.
set column_limit      4

# Pin pitch of the macros' M4 tracks, on which their y is held
set macro_y_grid      0.048

# Spacing of wide M4 from other M4, which the macros' obstructions are
set macro_stack_space 0.072

# Rows are cut this far around each macro (x y)
set macro_keepout     {0.54 0.54}

# Hold buffers planned for each macro input, and how full the strip beside
# the pins may be placed before repair
set hold_buffers      5
set hold_buffer_cell  BUFx2_ASAP7_75t_R
set hold_strip_fill   40

# Units by region, as patterns on the top-level instance names of the
# synthesis area report. Bank engines follow their macro's column; units
# named nowhere share out by area.
set west_units        {*capture* *filter* *index* *request*}
set east_units        {*return* *encoder* *group* *packer* *buffer* *atb*}

# Highest density of placed cells in a region before repair
set region_density    0.65

# ============================================================================
# Taps
# ============================================================================

set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# ============================================================================
# Power grid
# ============================================================================

# Rails on M1 and M2, straps on M5 to M7, and M8 and M9 straps at the
# cluster's grid pitch of 21.6 um. The block's supply pins are its M9 straps,
# which the cluster feeds every 21.6 um from y = 10.8 um.
set rail_width        0.018
set strap_m5          {width 0.12  spacing 0.072 pitch 5.4  offset 0.3   first GROUND}
set strap_m6          {width 0.288 spacing 0.096 pitch 5.4  offset 0.513 first GROUND}
set strap_m7          {width 0.544 spacing 0.128 pitch 10.8 offset 1.0   first GROUND}
set cluster_pitch     21.6

# The drop analysis joins an M9 strap to an M8 crossing only from the south,
# so a feed reaches the first crossing north of it. Each VDD M8 strap runs
# through the feed row and each VSS strap 3 um above it, instead of 16 um
# away; M8 is at its widest.
set strap_m8          [list width 2.0 spacing 1.0 pitch $cluster_pitch offset 9.72 first POWER]
set strap_m9          [list width 1.6 spacing 1.0 pitch $cluster_pitch offset 2.0  first GROUND]
set macro_strap_m5    {width 0.12  spacing 0.072 pitch 2.16 offset 0.6}

# The packet buffer lies east of the last M9 strap, so M7 straps over it
# join its M6 to the M8 straps above it.
set macro_strap_m7    {width 0.544 spacing 0.128 pitch 4.32 offset 1.0}

# The macro grid takes no halo, so the core straps run up to each macro and
# the rails beside it keep their vias.
set macro_grid_halo   {0 0 0 0}

# Via arrays spaced for the V6 and V8 rules
set cut_pitch_m6_m7   {0.34 0.08}
set cut_pitch_m8_m9   {0.114 0.114}

# ============================================================================
# Scan flop swap
# ============================================================================

# Plain rising and falling flops and their scan twins, by drive; the
# asynchronous-reset flops of the reset synchronisers have none and stay.
set scan_twins        {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_enable_port  scan_en

# ============================================================================
# Scan chains
# ============================================================================

# Eight chains from scan_in to scan_out, stitched after global placement.
# Lockup latches are low-transparent, on the launching flop's clock.
set scan_chains       8
set scan_in_port      scan_in
set scan_out_port     scan_out
set lockup_cell       DLLx1_ASAP7_75t_R
set scan_chain_file   $layout_dir/scan_chains.tsv

# First stages of the two-flop synchronisers, kept off the chain ends
set sync_first_stages {*_sync.stage1*}

# Serpentine row heights in um: gate groups by their centres, flops within
# a group by their places
set scan_group_row    12.0
set scan_flop_row     2.16

# ============================================================================
# Placement
# ============================================================================

set place_density     0.60
set place_seed        1
set port_buffer_cell  BUFx2_ASAP7_75t_R

# Density at which each bank engine's region beside its macro is sized
set engine_density    0.50

# Density at which each column of capture registers behind the commit pins
# is sized
set capture_density   0.50

# Whether the east units are held east of the last table column
set east_fence        0

# Setup slack in ps that timing repair after placement aims to keep in hand
set place_setup_margin 20

# ============================================================================
# Placement: spare cells
# ============================================================================

# Clusters of spare gates for metal-only changes, written after placement
# and before the tree. Every input is tied low and every output left open.
# ASAP7 has no MUX2, so AO22x1 with one of the inverters on its select
# stands in.
set spare_prefix      spare
set spare_tie_cell    TIELOx1_ASAP7_75t_R
set spare_cells       {
  inv1  INVx1_ASAP7_75t_R
  inv2  INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  nand2 NAND2xp5_ASAP7_75t_R
  nor2  NOR2xp33_ASAP7_75t_R
  aoi21 AOI21xp5_ASAP7_75t_R
  oai21 OAI21xp5_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
}

# Grid pitch in x and y (um). One cluster stands at the centre of each grid
# cell that lies on a free row. The core split 8 by 11 gives 68 such cells
# on the floorplan, 544 gates against 1% of the 54,900 placed instances.
set spare_pitch       {13.426 13.746}

# ============================================================================
# Clock trees
# ============================================================================

set domain_clocks     {clk_core clk_atb clk_ring}
set all_clock_ports   {clk_core clk_atb clk_ring scan_clk}

# SLVT buffers keep the slow-corner insertion under 350 ps; the tree's
# few hundred cells weigh little in the SLVT share. The skew bound is the
# tree's own, with a reserve for routing, in ps.
set cts_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer   BUFx16f_ASAP7_75t_SL
set cts_max_skew      40
set clock_wire_layer  M5

# Clock gates behind the late tail of a tree are taken up this ladder
set clock_gate_sizes  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

# Clock gates, port gates aside, further than this from the centre of
# their registers are placed there before the tree is built (um, 0: none)
set clock_gate_centre 0
set port_gate_pattern {u_(table|buffer)_ram\.}

# Branch balance: early branches of these trees are padded at their root
# up to this percentile of all branch means (empty: off), one pad cell a
# step of about so many ps; registers behind no gate get a leaf buffer first
set balance_percentile {}
set balance_clocks    {clk_core}
set balance_pad_cell  BUFx2_ASAP7_75t_SL
set balance_pad_step  16
set balance_leaf_cell BUFx6f_ASAP7_75t_SL

# Root pads go on these trees until each mean is within this many ps of
# clk_core's, at most so many a tree
set padded_clocks     {clk_atb clk_ring}
set clock_pad_step    12
set clock_pad_limit   16

# A padded tree may stop this many ps ahead of clk_core's mean, within the
# 40 ps match, where clk_core itself runs near the insertion limit
set clock_pad_lead    0

# Flavour that every clock gate takes before the tree is built; empty
# keeps the netlist's
set clock_gate_flavour {}

# Macro clock pins lie this many ps ahead of the register mean, behind a
# buffer of their own with about the delay given at the slow corner. A
# port's clock gate ahead of the buffer adds about the gate delay given.
# The wrapper's ICGx1 RVT gate takes 35 to 41 ps there, the SLVT x2 18 to
# 21 ps, and every ps of it moves the tap further up the tree.
set macro_clock_lead   30
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_buffer_delay 30
set macro_gate_cell    ICGx2_ASAP7_75t_SL
set macro_gate_delay   20

# A macro clock buffer or gate that the legaliser leaves further than this
# from its pin (um, Manhattan) is set beside the pin's edge
set macro_buffer_reach 10

# Whether each table's read port is aimed ahead of the registers that
# capture its read data (capture) or the domain's mean (empty), and how
# many ps further ahead the tree stage aims it than routing keeps
set macro_read_aim    {}
set macro_read_reserve 0

# Trims in front of a macro's buffer, at most so many. A trim delays the
# macro's reads, which the table loop needs at 1 GHz, so a pin is trimmed
# only where it lies more than this many ps before the domain's latest
# register, which keeps 10 ps of the 80 ps skew target for routing.
set macro_trim_cell   BUFx2_ASAP7_75t_SL
set macro_trim_step   16
set macro_trim_limit  6
set macro_trim_skew   70

# Whether a macro pin is trimmed by its distance from the latest register
# alone, whatever its lead over the mean
set macro_trim_by_spread 0

# scan_clk pads at the muxes mix the root pad cell with this one, at most
# so many of it a mux
set scan_fine_pad     BUFx6f_ASAP7_75t_SL
set scan_fine_limit   3

# Trunk rule: double width on M5 and M6, double spacing on M4 to M7
set trunk_width       {M5:M6 *2}
set trunk_spacing     {M4:M7 *2}

# Trunk nets whose pins span less than this many um keep the default rule
# (0: none does)
set trunk_min_span    0

# ============================================================================
# Repair behind the tree
# ============================================================================

# Setup and hold slack to keep in hand, in ps. The HB delay cells are
# freed for hold repair alone, which may add buffers up to the share given.
set cts_setup_margin  15

# The table loop's slack in ps that read-clock trims after routing keep
# (empty: none)
set table_loop_floor  {}
set hold_margin       4
set hold_cells        {*HB*}
set hold_buffer_share 8

# ============================================================================
# Routing
# ============================================================================

# Share of each signal layer's capacity that global routing keeps back for
# the detailed router, and the rounds that each router may take
set route_adjustment  0.25
set congestion_rounds 50

# Scripts sourced ahead of global routing: the clock trunks held to the
# clock layers, and those that the trunk rule would take round a macro
# column put on the default rule
set route_hooks       {tools/trunk_layers.tcl}
set detail_rounds     64

# Via keep-out over the macros' pin edges, and its reach past the pins (um)
set pin_keepout_layer M5
set pin_keepout_reach 0.048

# Setup slack kept in hand on global wires and in the routed repair round,
# in ps
set route_setup_margin 10
set eco_setup_margin  5

# Leaf nets whose registers all lie more than this many ps before their
# clock's latest register get a trim of the cell given (0: none), and
# repair_design runs at most so many more rounds while slews are over,
# each splitting a failing wire longer than the length given in um
set leaf_trim_skew    0

# Branches of the balanced clocks whose registers lie further than this
# many ps before the latest register are padded up to it after routing
# (empty: none), after the buffers behind the gates of the registers
# beyond this percentile take the root cell (empty: none)
set eco_balance_window {}
set eco_tail_share    {}
set leaf_trim_cell    BUFx6f_ASAP7_75t_SL
set eco_slew_rounds   0
set eco_slew_wire     40

# Slew those rounds aim under, in ps, 5% below the library's limit of
# 320 ps: sign-off's extraction read 323 ps on a pin that this stage had
# put under the limit
set eco_slew_aim      304

# ============================================================================
# Finish
# ============================================================================

# The routed database that fill starts from
set finish_source     5_3_eco
set fill_cells        {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

# ============================================================================
# Level
# ============================================================================

# The seven-bank grade takes the values above; another level's outline,
# pins, spares and tree settings follow in a file of its own.
if {$level ne "kaval_dte_1g"} {
  source flow/$level.tcl
}
