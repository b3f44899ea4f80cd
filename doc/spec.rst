.. ============================================================================
.. spec.rst
.. Kaval-DTE block specification
.. ============================================================================

==============================
Kaval-DTE block specification
==============================

1 Design
========

Kaval-DTE compresses the data-address trace of one CPU core. Every
``clk_core`` cycle the core's commit stage offers up to four loads and stores.
A stride table indexed by PC predicts each address, and only mispredictions
leave the block, as deltas. The byte stream fills a 1 KB packet buffer that
drains over a 64-bit AMBA ATB port on ``clk_atb``. A register ring node on
``clk_ring`` holds the configuration and the status counters. The cluster
instantiates the block once per core, eight times in all.

The block is built flat as one level, ``kaval_dte``, on ASAP7. Release 2.0
is the 1 GHz speed grade (``clk_core`` 1 GHz, ``clk_atb`` 500 MHz), laid out
afresh with the function of release 1.2 on the die and pin plan of release
1.1. Releases 1.0 to 1.2 are the 900 MHz grade. Section 11 derives the
budgets of the faster grade. Release 2.1 changes the ring node's handling
of a frame that straddles the port's enable by a metal-only ECO on release
2.0's routed layout (section 12). Release 2.2 holds that fix in its RTL,
gates the clock of every register-file port by the port's enable and is
laid out afresh on the same die and pin plan, at 49.9 mW of full-load power
against 79.3 mW (section 13). The ports, registers, trace format and every
table rule are given in the Kaval-DTE interface document, which the decoder
follows too.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks of the 1 GHz grade are listed below. Setup uncertainty is 3% of
each period, and hold uncertainty is 8 ps on every clock. The 900 MHz grade
ran ``clk_core`` at 1.111 ns and ``clk_atb`` at 2.222 ns.

========= ========== ========== ================ =====================================
Clock     Period     Setup unc. Entry            Relation
========= ========== ========== ================ =====================================
clk_core  1.0 ns     30 ps      west             main
clk_atb   2.0 ns     60 ps      east             synchronous 1:2, rising edges aligned
clk_ring  10 ns      300 ps     north            asynchronous to both
scan_clk  10 ns      300 ps     north            replaces all three in shift mode
========= ========== ========== ================ =====================================

Each domain clock passes a clock mux that selects ``scan_clk`` while
``test_mode`` is 1. No clock is generated inside the block. The
``clk_core``/``clk_atb`` crossings (packet-buffer pointers, flush request,
partial-word record and the registered resets) are timed in both directions
with no exception. The crossings to and from ``clk_ring`` use two-flop
synchronisers on single levels, and multi-bit values cross only as held data
qualified by a synchronised handshake level. Their paths are bounded by
``set_max_delay -ignore_clock_latency`` to one ``clk_core`` period, with the
hold check removed.

2.2 Modes
---------

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis. Mode
``shift`` holds both at 1 and defines only ``scan_clk``. Eight scan chains
run from ``scan_in[7:0]`` to ``scan_out[7:0]``.

2.3 Resets
----------

Each reset pin enters a synchroniser of two non-scan flip-flops with
asynchronous set and clear (DFFASRHQNx1), which asserts at once and releases
on the domain clock. A plain register after it gives the domain's logic
reset, so both of its edges leave a clock edge and it can cross to the other
synchronous domain as a timed path. The synchroniser output gates the
domain's port handshakes directly, so no port accepts a transfer in the
cycles before the logic reset arrives. ``test_mode`` holds every reset
released. Inside a domain the reset acts synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset.

The configuration sink of ``clk_core`` and of ``clk_atb`` leaves reset with
its request low, so its first capture follows an acknowledge raised for a
request made after its reset. The ring's configuration source neither
loads its held word nor raises the acknowledge while its port gate is
low, because its registered logic reset clears the acknowledge only at
the second ``clk_ring`` edge after ``rst_ring_n`` falls, and a load at the
first would carry the word from before the ring reset. A domain that
leaves reset while ``rst_ring_n`` is low therefore takes the ring's reset
values once the ring is out of reset. The status snapshot's core side
takes no reset, and the ring raises its request only after it has seen
the acknowledge low, so neither meets a stale acknowledge.

The behaviour of each reset alone, and the minimum lengths, are in the
interface document, section 3.1. The minimum of 4 ``clk_atb`` cycles for
``rst_core_n`` and ``rst_atb_n`` covers two synchroniser stages, the logic
reset register and one ``clk_atb`` edge at which the other domain samples the
registered reset, with one cycle of margin.

3 Pipeline
==========

3.1 Stages
----------

All stages below run on ``clk_core`` except the ATB read side. Registers are
named by the edge that loads them.

====== ========================== ===========================================================
Edge   Stage                      Work
====== ========================== ===========================================================
E0     C0 capture                 Commit port registered at the west edge, no logic ahead
E1a    C1 filter and index        Filter, bank division by a constant, row and tag
E1     C1 regions and conflicts   Region lookup in slot order, bank conflicts, previous
                                  load and store addresses, operation number, marks
E2     C2 request                 Each bank registers its one request beside its macro
E3     C3 lookup                  Macro read; entry from the macro or a bypass register
E4     C3 result                  Prediction, new entry and slot result registered
E5     C4 return, write           Each slot selects its bank's result; macro write;
                                  holder-form delta of a conflicted slot
E6     C5 encode                  Code and record of each slot
E7     C6 group                   Sync or context packet, header and compacted records
E8     C7 pack                    Append to staging, overflow, words to the packet buffer
A0-A2  ATB (clk_atb)              Word read, low and high beats, flush
====== ========================== ===========================================================

The slot's address, size and control travel from E1 to E5 in a delay line
beside the bank stages. For a conflicted slot on another index than its
holder, C1 passes on only the holder's slot number, since the holder's
address travels in its own slot. The holder-form delta is then worked out
between E4 and E5, where the delay line has slack, and C5 picks the shorter
record. Latency is not a requirement.

3.2 Table loop
--------------

The table update is a one-cycle loop. The engine registers a group's result
and new entry at E4 and writes the macro at E5. The next group reads at E4
and the one after at E5, both before the write is visible, so two bypass
registers (newest and previous write, newest wins) supply the entry. Their
row compares are made from registers one stage earlier, so only a 3:1 select
sits in the loop.

The loop budget at the slow corner is derived in section 11.3. At 1 GHz it
leaves 619 ps for the select, subtract, compare and update, against 722 ps at
900 MHz.

The macro clock pins sit one tree level ahead of the engine flip-flops
(section 8), which is the early clock that the macro-input hold needs. The
40 ps of local skew in the budget covers it.

3.3 Sync and overflow
---------------------

The sync boundary is decided in C1, before the region lookup, and travels
with the marked group. Each piece of state is reset when the marked group
reaches it: region registers, previous load and store addresses and context in C1, the valid
bits and both bypass registers in C2, where the valid set of a pending write
is also cancelled. Overflow is found in C7, which then drops groups until
the packet buffer holds at most 4 words and staging holds less than a word, and
asks C1 to mark the next traced group. The groups in flight between the
request and the marked group are dropped too, so nothing that C1 did for a
dropped group reaches the decoder. C1 keeps a pending mark through a reset
of ``clk_atb``, so C7 keeps its request outstanding until a chunk with the
resume mark arrives and asks again only when none is outstanding, or when
the marked chunk arrives while it still drops. One sync therefore follows
each resume.

4 Memories
==========

The memories are listed below. Both table ports run on ``clk_core``. The
packet buffer is written on ``clk_core`` and read on ``clk_atb``.

============= ========= ================== ========================================
Memory        Count     Macro              Contents
============= ========= ================== ========================================
Stride table  NUM_BANKS fakeregfile_128x64 Tag 6, address 40, stride 16, conf 2
Packet buffer 2         fakeregfile_64x64  64 words of 128 bits, one half each
============= ========= ================== ========================================

Each entry's valid bit and 2-bit region index are flip-flops beside the
macro, so a sync clears the table in one cycle. The macros' Liberty views
are typical-only, so their timing carries a 10% derate and every figure that
rests on them is an estimate. A read of a word at the edge of its write
returns the old word in the simulation models. The packet buffer never reads
a word at the edge at which it is written, and an assertion in its wrapper
checks that.

5 Clock gating and power
========================

Every register group with an enable is behind an integrated clock gate
(ICGx1, test enable on ``scan_en``): each slot at each stage, each bank
engine, the valid array by row group, the packer and the ATB side. From
release 2.2 each register-file port has a gate of its own too (section 13). With trace
enabled and nothing arriving only the C0 valid flip-flops, the gate enables
and the clock tree up to the gates switch, which keeps idle power under 15%
of full load. The supply is one pair, VDD and VSS.

6 Size
======

The RTL was frozen at 7 banks after the first pass to GDS. A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit.

Logic scales with ``NUM_BANKS``. The first estimate for 8 banks is 8,000 to
10,000 flip-flops with the valid and region bits, about 40,000 synthesised
cells and 46,000 to 50,000 placed instances once repair, the clock trees and
hold buffers are in. ``NUM_BANKS`` is set within 6 to 12 from the first
placement with repair, to come nearest 48,000 placed instances. Placement
with repair (runs 1 to 3) gave 45,422, 49,096 and 50,448 instances for 6,
7 and 8 banks, so ``NUM_BANKS`` is 7.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle 1.4 times as high as it is wide, long side west,
at 54% starting utilisation of standard cells and macros. The plan's first
estimate, for 8 banks, is below.

================================ ============
Item                             Value
================================ ============
Standard cells with scan         5,800 um2
Table macros (8 x 8.36 x 33.6)   2,247 um2
Buffer macros (2 x 8.36 x 28.0)  468 um2
Core area at 54%                 15,770 um2
Core width x height              106 x 149 um
================================ ============

The outline was fixed at RTL freeze of the 900 MHz grade from the measured
7-bank netlist, with flip-flops counted at the size of their scan twins, and
the 1 GHz grade keeps it. Its netlist, synthesised for the shorter period,
fills 55.7% of the core at the start. The floorplan check holds the die to
the frozen outline and the regions to their density bound of 65%, and
reports the starting utilisation. The derivation is below.
The core is snapped to whole sites and rows, and a margin of 1.08 um around
it carries the pins.

================================ ==============
Item                             Value
================================ ==============
Standard cells with scan         6,338.3 um2
Table macros (7 x 8.36 x 33.6)   1,966.3 um2
Buffer macros (2 x 8.36 x 28.0)  468.2 um2
Core area at 54%                 16,245.7 um2
Core width x height (snapped)    107.406 x 151.200 um
Core area (snapped)              16,239.8 um2
Die width x height               109.566 x 153.360 um
Die area                         16,803 um2
================================ ==============

7.2 Regions
-----------

The data flow runs west to east, and the floorplan follows it. The two table
columns stand back to back near the middle, so each engine sits beside its
own macro's pins. Four 128x64 macros stack to 134.4 um, so two columns serve
8 banks. For more banks, further columns of at most four macros are placed
by the same rule.

The regions are listed below from west to east.

================= =================================================================
Region            Contents
================= =================================================================
West              Commit pins, clk_core entry, C0 to C2, engines of column A
Table column A    Half of the table macros, rounded up (4 of 7), pins facing west
Table column B    The other table macros (3 of 7), mirrored, pins facing east
East              Engines of column B, return crossbar, encoders, group, packer
East edge         Packet-buffer macros flush with the edge, pins facing west, ATB side
North edge        Ring node, ring and test pins
================= =================================================================

Macro pins are on M4 along one long edge. Halos leave room for about five
hold buffers on each macro input. Signals use M1 to M7. M8 and M9 carry the
cluster's grid.

7.3 Pins
--------

The pins follow the data flow into and out of the regions above. The
floorplan script computes the place of every pin from the plan below and
leaves none to the pin placer. Edge pins are 24 nm wide on a routing track
and reach 84 nm into the die. The west and east edges use M4, whose tracks
run east to west, and the north edge uses M5. Offsets are pin centres in um
from the south or west corner of the die.

The plan of each interface is listed below.

================== ===== ===== ========== ==================== ================================================
Interface          Edge  Layer Pitch (um) Offsets (um)         Order
================== ===== ===== ========== ==================== ================================================
Commit, 4 slots    west  M4    0.288      y 14.652 to 138.780  Slot 0 to 3 from the south. Each slot holds its
                                                               ``cmt_valid``, ``cmt_store``, ``cmt_size``,
                                                               ``cmt_addr`` and ``cmt_pc`` bits in ascending
                                                               order, 101 pins over 28.8 um
``cmt_ctx``        west  M4    0.288      y 74.556 to 78.876   Between slots 1 and 2, ascending
``rst_core_n``     west  M4               y 143.100            North of the commit span
``clk_core``       west  M4               y 145.116            North of ``rst_core_n``
ATB                east  M4    0.192      y 59.148 to 73.932   ``atb_data``, ``atb_bytes``, ``atb_id``, each
                                                               ascending, then ``atb_valid``, ``atb_ready``,
                                                               ``atb_afvalid``, ``atb_afready``, from the south
``rst_atb_n``      east  M4               y 75.276             Place of release 1.0
``clk_atb``        east  M4               y 111.372            Place of release 1.0
``ring_in_*``      north M5    0.192      x 3.036 to 4.572     ``ring_in_frame``, then ``ring_in_data[7]`` to
                                                               ``[0]`` from the west
``ring_out_*``     north M5    0.192      x 104.748 to 106.284 ``ring_out_data[0]`` to ``[7]``, then
                                                               ``ring_out_frame`` from the west
``scan_in``        north M5    0.096      x 2.028 to 2.316,    Bit 7 first from the west, bits 7 to 4 at the
                                          x 106.860 to 107.148 west end and 3 to 0 at the east end
``scan_out``       north M5    0.096      x 14.700 to 15.372   Bit 7 first from the west
Ring clock, reset, north M5               x 57.612 to 97.932   ``scan_en`` 57.612, ``rst_ring_n`` 93.900,
test controls                                                  ``test_mode`` 96.108, ``scan_clk`` 97.836,
                                                               ``clk_ring`` 97.932, places of release 1.0
================== ===== ===== ========== ==================== ================================================

The commit port carries 420 pins. The load-store unit abuts the west edge
and meets them one to one, so the clock and reset of the core cannot stand
among them: a pin inside the abutted span can be reached only through the
load-store unit. They stand north of the commit span instead, where the
cluster reaches them above the load-store unit. Six M4 tracks (0.288 um) a
pin put the commit span on 124 um of the edge, centred, and give each slot
28.8 um. A slot feeds 69 capture registers: valid, store, three size bits,
48 address bits and the 16 PC bits that index the table (bits 2 to 17). The
68 that take a pin directly are held to a column at the west edge behind the
slot's pins, sized at 50% density (about 1.7 um wide), so that no register
strays toward another slot's logic. The valid register, which the port
enable gates, is placed freely. The hold buffers that the zero minimum
input delay needs stand east of the column. The unread PC bits (0, 1 and 18
to 47 of each slot) keep their pins and their places in the order, and are
not connected inside. The context is captured once a cycle and its match
gates all four slots, so its pins and registers sit between slots 1 and 2,
at the middle of the edge. The groups are three empty places apart.

The ATB master reads the packet buffer at its west face and drives the ATB
pins from registers beside it. The pins start about 2 um above the buffer,
which keeps them off the buffer's span of the edge, and four tracks a pin
put all 78 of them within 17 um of the buffer's top. The first pin is held at
59.148 um, its place in release 1.1.

The ring pins assume that the cluster places the eight instances in one row,
all unrotated and unmirrored, each against its core's load-store unit on its
west edge, with the ring running from the westmost instance to the eastmost.
Each instance's ``ring_out_*`` is then at its east end and the next
instance's ``ring_in_*`` at its west end, so the nine wires between them
cross only the core between the two instances. The two groups are in
mirrored order, so the wires nest on one vertical and one horizontal layer
without crossing: ``ring_out_frame`` and ``ring_in_frame`` face each other
innermost, and bit 0 of each runs outermost. An instance mirrored about the
vertical axis would turn its commit port away from its load-store unit, and
one mirrored about the horizontal axis would put the ring on the south edge,
so the plan holds only for unmirrored instances.

The ATB clock and reset, the ring clock and reset and the test pins keep the
places of release 1.0, and ``scan_out`` took index order on its old span.

Every pin's layer and shape in release 1.1 is kept in a table
(``constraints/kaval_dte.pins.tsv``, written by ``scripts/pin_places.tcl``
from release 1.1's final DEF). The floorplan check holds each layout to it,
so both grades present the same 541 pins to the cluster.

The two packet-buffer macros stack at the east edge. Their M4 obstructions
are wide metal, which needs 72 nm from other M4, and a stacked macro stands
on the 48 nm pin grid. Up to release 1.2 the upper macro stood 32 nm above
the lower one, and the router reported one spacing marker between the two
obstructions in every build. From release 2.0 a stacked macro either abuts
the one below or keeps the wide-metal spacing, so the upper buffer macro
stands 80 nm above the lower one. The table macros are 33.6 um high, a
whole number of grid steps, and still abut.

7.4 Power grid
--------------

The grid uses M1 and M2 rails, M5 and M6 straps, M7, and M8 and M9 straps at
the cluster's grid pitch of 21.6 um. M5 straps cross each macro to reach its
M4 supply pins. The M8 straps lie on the cluster's feed rows, so each feed
point on M9 meets M8 where it enters the block, and the packet-buffer macros
at the east edge have M7 straps of their own joined to M6 and M8. The IR
drop is analysed with sources on the M9 straps at the feed pitch and macro
powers of 2.23 mW (128x64) and 1.67 mW (64x64), the specification's 2.0 and
1.5 mW at 900 MHz scaled to 1 GHz, against 3% per rail.

7.5 Spare cells
---------------

Spare gates let a later fix change the metal layers alone. A stage between
placement and the clock tree puts one cluster of eight gates at the centre
of each cell of a grid over the core, 8 columns by 11 rows at a pitch of
13.426 by 13.746 um. A grid cell whose centre falls in a macro, its
keep-out or a hold-buffer strip gets none, which leaves 68 clusters. Each
gate takes the free sites nearest its point, so no placed cell moves, and a
spare inside an engine or capture region joins that region. The mix of a
cluster is listed below.

============ ======================== ======================================
Gate         Cell                     Use
============ ======================== ======================================
inv1, inv2   INVx1_ASAP7_75t_R        Inversion, or the select of the mux
buf          BUFx2_ASAP7_75t_R        Repeater or delay
nand2, nor2  NAND2xp5, NOR2xp33       Two-input logic
aoi21, oai21 AOI21xp5, OAI21xp5       Three-input logic
ao22         AO22x1_ASAP7_75t_R       2:1 mux with an inverter on the select
tie          TIELOx1_ASAP7_75t_R      Holds every input of the cluster low
============ ======================== ======================================

ASAP7 has no 2:1 mux cell, so the AO22 stands in. The 544 gates are about
1% of the placed instances. Every input is on its cluster's tie net and
every output is open. The gates are named ``spare_rROW_cCOLUMN_GATE`` and
are marked dont_touch, so repair and resizing leave them alone. The spare
check counts them on the final layout (``make check-spares``): 0.8% to 1.5%
of placed instances, every gate of the mix, inputs on a spare tie cell
only, no output loaded, and a spare within one pitch of every free place.

The clusters hold no flip-flop. A trial with one DFFHQNx1 a cluster, clock
and data tied low, passed the sign-off command's structure, equivalence,
RTL, clock and slack checks, but the project's clock-tree check counts a
flop with a tied clock as a sink without a clock, and a spare flop is on
no scan chain. A fix reconnects spares with new wires only, by the
metal-only ECO stage of section 12.

The spare check tells used spares from free ones. A spare is used once an
input has left its cluster's tie net or its output drives a load. A used
spare must have every input on a driven functional net and its output on a
load, with no second driver. The free spares keep every rule above, the
mix and the spread are counted over them alone, and the share over all
spares. Given the start layout, every spare and tie cell must also keep its
master, place and orientation.

8 Clock trees and hold
======================

``clk_core`` enters west, ``clk_atb`` east, ``clk_ring`` and ``scan_clk``
north. Macro clock pins hang on the register tree one level early, behind
their port's gate from release 2.2 on (section 13.2), aimed at
30 ps ahead of the register mean at the slow corner, which eases hold at the
macro inputs and gives time back to the table loop. The lead is a means to
hold, not a target of its own, and it adds to skew. The clock-tree stage aims
it on placement estimates. The ECO stage trims a pin that the routed wires
leave early only as far as it lies more than 70 ps before the domain's
latest register, because a trim delays the macro's reads, which the table
loop needs at 1 GHz. The lead shrinks at the faster corners, since the
register tree's buffers speed up more than the macro buffer's short branch.
The layout of release 2.0 (run 39) gave the figures below, with those of
release 1.2 (run 20) beside them.

============================================ ================ ================
Figure                                       Run 39           Run 20
============================================ ================ ================
Lead, ``clk_core`` mean (SS, FF)             34.4 ps, 13.3 ps 28.7 ps, 10.6 ps
Lead, ``clk_atb`` mean (SS, FF)              45.9 ps, 32.2 ps 29.8 ps, 18.2 ps
Largest lead at SS                           46.3 ps          37.4 ps
Worst hold slack into a register file, FF    +76.6 ps         +39.5 ps
Hold buffers on nets into macro inputs       504 (0.47%)      470 (0.48%)
============================================ ================ ================

The leads come from the final stage's clock report and the ECO stage's log,
the hold slack from OpenSTA on the final netlist and SPEF with 5% OCV
(``make budget-paths``; run 20's was without derates), and the buffers from
the project's hold-share check.

Clock gates sit in the engine regions with their registers, and the
legaliser keeps cells of no region out of a region. A tree buffer whose
registers all lie in one region therefore joins that region, or it is
pushed across the table column, away from its registers (design review,
finding 64). The clock-tree stage sizes clock gates whose registers arrive
late on placement estimates, and the ECO stage repeats this on the routed
wires.

The targets at every corner are skew of at most 80 ps per domain over all
its sinks, and mean insertion of at most 350 ps on ``clk_core`` and
``clk_atb`` at the slow corner with the two means within 40 ps. The small ``clk_atb`` tree is padded at its root with the same
buffer types as ``clk_core``, so that the match tracks over corners.

Hold buffers must stay under 8% of standard-cell area. The sources are the
macro inputs at the fast corner (50 ps hold), the commit inputs with a
minimum input delay of zero, the core to ATB crossings in both directions,
which get no common-path credit, and the scan chains in shift. The early
macro clocks, the HB delay cells (kept for hold repair only) and chains
ordered by clock-gate group keep the share down. Chains are stitched by
location after global placement, balanced within 10% of each other, get a
lockup latch wherever a chain changes clock domain, and never end on a
synchroniser's first stage.

9 Verification
==============

The reference model in model/ has an encoder, which gives the expected byte
stream, and a decoder, which rebuilds the address trace from any stream, the
operation sequence and the filter settings. The self-checking testbench in
tb/ compares the ATB stream with the model and decodes it back to the
offered addresses. One run is the sustained workload, which prints both
throughput figures and gives the activity for power. Sign-off is the
installed ``signoff`` command with the configuration in signoff/.

From release 1.2 on, the model and the bench know GEOMETRY. Every run of the
bench reads GEOMETRY over
the ring once the block is out of reset. The
model's decoder takes the word by the decoder rules of the interface
specification (section 2.2), as a debug host's decoder does, so a refused
word fails the run and an accepted one gives the decoder its bank count. The
encoder keeps the built ``NUM_BANKS``, so a wrong BANKS shows as a failed
decode. That failure needs operations that share a bank or an entry, which
the table, overflow, conflict and rate runs offer and the others do not. The
config run also reads every ring address from 0x00 to 0x7F once after reset
and compares it with the register table of the interface document (section
2.2), that is, the reset values, the built GEOMETRY and 0 at unused
addresses.

The model run checks the decoder rules on nine words. The words 0 and
0x01008007 give 7 banks, 0x01008006 gives 6 and 0x0100800C gives 12, each
followed by a round trip through encoder and decoder at that count, while
BANKS of 5 or 13, FORMAT 0 or 2 and ROWS of 256 are refused. The bench
runs at the bank count of its level, 7 or 12 (section 14.1), so the own
check geometry-banks builds the block at every count from 6 to 12, reads
GEOMETRY over the ring from each build and requires its own count in BANKS
(``make check-geometry-banks``).

The sign-off configuration plants seven faults, each of which must fail a
named bench run. They are listed below.

======================= ======== ================================================
Fault                   Run      Change
======================= ======== ================================================
decoder_bank_count      table    Decoder built with one bank more than BANKS
geometry_moved          config   GEOMETRY answers at 0x0A in place of 0x09
geometry_alias          config   GEOMETRY also answers at 0x49
ident_at_geometry       config   IDENT answers at 0x09
geometry_banks_off      table    BANKS reads ``NUM_BANKS`` + 1
geometry_rows_bit       workload Bit 15 of ROWS flipped
geometry_format_zero    workload FORMAT reads 0
======================= ======== ================================================

Release 2.1's bench, in the ECO's patched copy, adds four frame tests for
the rule of interface section 2.1. ``frame_straddle`` opens a read and a
write frame in each cycle from eight before the first enabled edge E1 to
four after it, with an own write hidden at the byte sampled at E1, and
reads every writable register back. ``frame_strobe`` holds the strobe
across the enable and releases it from E1 to E1+14, or holds it for 300 to
500 cycles. ``frame_reset`` sweeps 40 ns ring resets alone and with the
other resets, and a second ring reset during a drop. ``frame_first`` sends
a read or a write whose byte 0 arrives at E1, after each kind of reset and
prelude. The command allows twelve bench runs, so the eleven seeded frame
runs follow eight of release 2.0's runs in the same simulation, each after
all three domains are reset again, and release 2.0's runs keep their
plusargs and checks. The ECO's configuration plants two more faults.

======================= ================================ ======================================
Fault                   Run                              Change
======================= ================================ ======================================
frame_undone            model, then ``frame_straddle``   The node counts from the first enabled
                                                         cycle again, as release 2.0 did
frame_late              sync, then ``frame_first``       Every reset leaves the count at the
                                                         drop code, so frames are taken a
                                                         cycle late
======================= ================================ ======================================

A chip bench, ``tests/cases/two_cells_tb.sv``, compiles ``kaval_dte`` at
its default of 7 banks and ``kaval_dte_b12`` (section 14) into one
simulation, as a chip holds them, on one register ring with ``kaval_dte``
at hop 0 and ``kaval_dte_b12`` at hop 1. It reads IDENT and GEOMETRY of
each cell and requires the cell's own count in BANKS, then gives each its
own ATB ID, sync interval and traffic. The traffic holds loops of
distinct PCs drawn over the whole index, four PCs that share a bank and a
row at 7 banks and four that do so at 12, and load and store pairs whose
PCs lie 7 or 12 words apart. Which slots conflict, which entries evict
each other and which records take the holder form therefore depend on
the bank count. Each ATB stream is compared byte for byte with the
model's encoder at the cell's own count and decoded back to the offered
addresses at the count that GEOMETRY gave, and the ATB handshake, the
flush and the status counters are checked as in the block's bench. Groups
are offered no faster than staging and half the packet buffer take, so
no group is dropped. The bench also fails if its traffic misses a bank,
or if the model's stream at the cell's count equals its stream at any
other count from 6 to 12. It prints one CHECK line with each cell's
figures (``make check-two-cells``), and CI runs it once beside the two
levels. Its run gave the figures below, in about 1 s of simulation.

================= ===== ===== ====== ========== ========= ========== ============ =====
Cell              Banks PCs   Groups Operations Predicted Conflicted Stream bytes Syncs
================= ===== ===== ====== ========== ========= ========== ============ =====
``kaval_dte``     7     336   2,816  10,354     4,798     1,926      24,561       11
``kaval_dte_b12`` 12    335   2,816  10,330     4,662     1,145      23,239       15
================= ===== ===== ====== ========== ========= ========== ============ =====

The bench must fail on a cell built with a wrong count. ``make
two-cells-probe``, which CI also runs, gives it a copy of ``kaval_dte_b12``
patched to 11 banks (``tests/faults/two_cells_b11.patch``) and passes only
when the CHECK line fails ``kaval_dte_b12`` and passes ``kaval_dte``. On
that copy GEOMETRY read 0x0100800B, and 16,465 of the 17,522 stream bytes
differed from the model at 12 banks.

Three reset benches compile both cells on one ring, as the chip bench
does, and give them the same stimulus. The two ring benches release
``rst_core_n`` or ``rst_atb_n`` while ``rst_ring_n`` is low. Each first
runs 46 rounds in whole ns, with both falls in one ``clk_ring`` cycle and
the release 8 to 30 ns after ``rst_ring_n`` fell. It then runs 1,440 fine
rounds, in which the domain's reset falls together with ``rst_ring_n``,
0.5 or 2 ns after it, or 2 or 5 ns before it, and rises 8, 8.5, 9 or 11 ns
after its own fall. Each of these six settings runs at six steps of the
configuration handshake, counted in ``clk_ring`` edges from the last ring
reset, and at 40 places of the first fall, a quarter ns apart across a
``clk_ring`` cycle. The core bench requires that no beat leaves from the
core reset until CTRL is written with ENABLE 1 again. The ATB bench
requires that every beat after the ATB reset carries the ATB_ID that the
ring held after it, and that the stream after it opens with a sync
(interface, sections 1.2, 2.2 and 3.1). The third bench resets the ATB
side for 8 to 12 ``clk_core`` cycles while a resume mark is pending,
starts traffic 0 to 40 cycles after the release, and requires one sync,
ahead of the first traced group, with no overflow packet (interface,
sections 3.1 and 5.3). Each bench prints one CHECK line (``make
check-reset-ring-core``, ``check-reset-ring-atb`` and
``check-reset-atb-resume``), and CI runs all three once beside the levels.
Their runs on the RTL of this release gave the figures below.

================== ====== =============== =================== ==========================
Bench              Rounds Beats of        Beats of            Probe's fault patch
                          ``kaval_dte``   ``kaval_dte_b12``
================== ====== =============== =================== ==========================
reset-ring-core    1,486  80,156          68,780              config_stale_ack,
                                                              config_source_ungated
reset-ring-atb     1,486  78,391          66,973              config_stale_ack,
                                                              config_source_ungated
reset-atb-resume   42     2,083           2,083               resume_request_each
================== ====== =============== =================== ==========================

Three probes, which CI also runs, give the benches a copy of the RTL with
one fault patch from ``tests/faults/``. ``make reset-probe-stale-ack``
passes only when both ring benches fail both cells on config_stale_ack,
whose sink leaves reset with its request high. ``make
reset-probe-ungated`` passes only when both fail both cells on
config_source_ungated, whose ring source still loads and acknowledges at
the first edge after ``rst_ring_n`` falls. ``make reset-probe-resume``
passes only when reset-atb-resume fails both cells on
resume_request_each, whose packer asks for a mark at every resume. The
fine rounds that config_source_ungated fails have the domain's reset fall
before a ``clk_ring`` edge and ``rst_ring_n`` fall after it, so the ring's
first edge after its fall comes after the domain's exit edge.

10 Functional ECO
=================

Release 1.2 added the GEOMETRY register (interface specification, section
2.2) to the signed-off layout of release 1.1 by an ECO, not by a new place
and route. Release 2.0 takes that function into the checkout and lays it out
afresh, so the patch, its checksums and the ECO's configuration are no
longer in the checkout. The ECO stage (``flow/function_eco.tcl``), the cone
copy (``scripts/eco_cones.py``) and the register comparison stay as the
team's ECO tools. They were last run for release 1.2, from the Makefile of
that release, as described below.

In release 1.2, release 1.1 was the frozen design. Its RTL, model, bench,
tests, flow scripts and constraints stayed in the checkout as they were, and
make built its database from them with a final DEF equal to release 1.1's
byte for byte. Every RTL, model, bench, test and fault change of the
register was one patch, which make applied without fuzz to a copy of the
files it touched and checked against release 1.2's checksums. A design file
beside the copy named the patched files, so that synthesis, the bench,
mutants, coverage and the project checks of the ECO read release 1.2's
sources. The start was the frozen build's final routed database, whose DEF
was checked against release 1.1's before the stage ran.

The ECO stage works on the start as listed below.

1. The new RTL is synthesised with the flow's own script.
2. The start's netlist and the new one are compared register by register,
   and the compare points that differ are the changed registers. A
   difference list that is cut short, a point left undecided, or a register
   in one netlist only stops the stage.
3. The fan-in cone of each changed register is copied from the new netlist
   into the database, down to register outputs, ports and macro outputs of
   the start. A port is joined behind its port buffer. More than 120 cells
   to copy stops the stage, since a change that large is not this one.
4. Each changed register's data pin moves to its new cone. Cells left with
   no load are swept, repeatedly, with their nets.
5. Fill is removed, and each new cell is placed at the mean of its placed
   neighbours and legalised with every start cell locked.
6. The nets that gained or lost a pin are rerouted incrementally. Slew and
   hold are then repaired on the extracted wires with every start cell held
   untouched, so repair can only size new cells or add buffers, and pads
   only ends that miss hold. Any net that the repair changed is rerouted.
7. The stage stops if any start cell moved or changed size. It writes the
   cells added and removed and the nets rerouted to
   ``layout/eco/changes.tsv``, fills, and writes the final views.

For GEOMETRY the comparison names the data inputs of ``data_shift`` bits 0,
1, 2, 15 and 24 in the ring node, the bits that are 1 in 0x01008007. The
sign-off equivalence check proves the final netlist equal to the new
synthesis, and the RTL check compares it with the patched RTL. Rerunning
the stage gives the same database.

In release 1.2 the ECO had a sign-off configuration of its own, beside the
frozen design's, with the same limits. Its bench ran the seven faults on the
patched copy. It compared the final layout with the start under the keeps
listed below. Fill is not counted by the placement keep, and the
cells that the stage swept are listed by name with their reason.

============ =================================================================
Keep         Meaning
============ =================================================================
ports        The block's ports, names and directions
pins         Pin shapes and places
pin_order    Pin edges and order
outline      Die and core
clock_tree   Clock tree cells, places and sinks
placement    No start cell moved or removed, but the 25 swept gates
============ =================================================================

The change was bounded by the goals below, set from what the stage needs.

================ ======== =====================================================
Figure           Bound    Reason
================ ======== =====================================================
cells_added      120      The cone bound, repair buffers included
cells_removed    60       The old cones of the changed bits at most
cells_moved      0        Start cells are locked
cells_resized    0        Start cells are held untouched in repair
nets_rerouted    400      New nets, nets that gained or lost pins, and the
                          neighbours that the router moves
================ ======== =====================================================

What integration held from release 1.1 but no keep covered was compared by
the run record: clock insertion and skew by domain and corner, the scan
chain order of the hand-off, and the hand-off timing views and LEF. The
project's own checks ran on both layouts. A later ECO on the 1 GHz
database can take the same stage and tools. It places new cells, so it is
not a metal-only change. The spare cells of section 7.5 serve such a change,
which the stage of section 12 makes.

11 Speed grade of 1 GHz
=======================

Release 2.0 is the function of release 1.2 laid out afresh at ``clk_core``
1 GHz and ``clk_atb`` 500 MHz, still 1:2 from one PLL with rising edges
aligned, on the die and pin plan of release 1.1. Either grade therefore fills
the same place in the cluster. ``clk_ring`` and ``scan_clk`` stay at
100 MHz. The port budgets keep their absolute times, because the load-store
unit, the trace funnel and the ring do not change with the block's grade.
Setup is judged at SS 0.63 V 100 C with 5% OCV. The measured figures below
are those of the release layout (run 39): the sign-off command's (run 40,
SIGNOFF PASS) where it reports the path, and otherwise OpenSTA's on the
final netlist and SPEF with the same derates (``make budget-paths`` and
``make compare-views``), named as such. Figures of paths through the
register files rest on their typical-only views and are estimates.

11.1 Port budgets
-----------------

What each port budget leaves inside the block is the period less the budget
and the setup uncertainty, as listed below. The budget counts from the
register nearest the domain's mean clock arrival. The launching or
capturing register's offset from that reference, its setup time, OCV on the
shared insertion (a reference pin gets no common-path credit) and the wire
to the edge all come out of what is left. The last column is OpenSTA's flat
timing of the hand-off netlist and SPEF, without the ports' driving cell.

==================== ========= ======== =========== =========== ===============
Interface            Budget    Period   Left, 1 GHz Left, 900   SS setup, run 39
==================== ========= ======== =========== =========== ===============
Commit inputs        445 ps    1.0 ns   525 ps      633 ps      +161.1 ps
ATB inputs           1.0 ns    2.0 ns   940 ps      1,155 ps    +319.1 ps
ATB outputs          1.22 ns   2.0 ns   720 ps      935 ps      +394.6 ps
Ring inputs          4.5 ns    10 ns    5,200 ps    5,200 ps    +4,398.3 ps
Ring outputs         4.5 ns    10 ns    5,200 ps    5,200 ps    +4,866.1 ps
==================== ========= ======== =========== =========== ===============

The commit inputs are the tight case. Their worst path ends at the enable of
the capture stage's clock gate, whose clock pin lies about 130 ps ahead of
the register mean, and the gate needs about 70 ps of gating setup at SS.
The zero minimum input delay also puts hold padding on the same path. Of the
525 ps, about 325 ps are therefore left for the port buffer, the padding,
the valid decode and the wire. In run 31 the padding took 156 ps of it and
the sign-off command left +49.7 ps. In run 39 OpenSTA leaves +149.7 ps on
the gate's enable, and +161.1 ps in the hand-off's flat timing, whose
constraints leave out the port's driving cell as the timing views do.

11.2 Register files
-------------------

The register files have typical views only, so every path through them
carries a 10% derate and is an estimate. A read costs 218 ps of clock to
output, 240 ps with the derate. The macro clock pins lead the register mean
by 34 ps (``clk_core``) and 46 ps (``clk_atb``) at SS in run 39 (section
8), which gives that time back to the read paths and takes it from the
write paths, whose setup at the macro inputs is checked against the earlier
clock. Hold at the macro inputs needs about 50 ps at FF and is met with hold
buffers in the strips beside the pins, 504 of them in run 39. The worst
write path kept +276.9 ps at SS and the worst input +76.6 ps of hold at FF.

11.3 Table loop
---------------

The one-cycle table update loop (section 3.2) closes through the bank bypass
beside the macro outputs. Its budget at 1 GHz is derived below.

=============================================== ========== ==========
Item                                            1 GHz, ps  900 MHz, ps
=============================================== ========== ==========
Period                                          1000       1111
Setup uncertainty                               -30        -33
Macro clock to output, 218 ps with 10% derate   -240       -240
Flip-flop setup                                 -25        -25
Local skew                                      -40        -40
5% OCV on data and unshared clock paths         -46        -51
Left for select, subtract, compare and update   619        722
=============================================== ========== ==========

The 3:1 bypass select and the compare registers one stage earlier stay as
they are. The worst read path of the loop, from bank 0's macro into
``newest_entry``, kept +55.2 ps in run 40, so the loop needs no change of
RTL at 1 GHz. A trim of the macro clock costs this path its delay, about
19 ps, so the ECO stage trims only for skew (section 8).

11.4 Holder delta
-----------------

At 900 MHz the worst ``clk_core`` path of release 1.1 was the holder delta,
from the E4 delay-line register through the 48-bit subtract, with +111.5 ps.
The same logic at 1.0 ns would keep about +3 ps (111 ps less period, 3 ps
less uncertainty). With synthesis and repair aimed at 1.0 ns, run 40 gave
+49.9 ps on that path. The worst ``clk_core`` path of run 40 is the trace
filter's interval counter into its due flag, with +48.5 ps. No RTL change
was needed for either, so the cycle behaviour of the interface
specification stands unchanged.

11.5 Crossings between clk_core and clk_atb
-------------------------------------------

The two clocks are timed as one synchronous pair, in both directions and
without exceptions. A path from ``clk_core`` to ``clk_atb`` launched on the
``clk_core`` edge between two ``clk_atb`` edges is captured one ``clk_core``
period later, so both directions have 1,000 ps (1,111 ps at 900 MHz) less
setup uncertainty. Hold is checked on coincident edges with no common clock
path, so it rests on the two trees' mean insertions lying within 40 ps of
each other. In run 40 the worst ``clk_atb`` setup path is the packet
buffer's write pointer into the buffer's read enable, with +279.9 ps. OpenSTA
gives +178.4 ps from ``clk_atb`` to ``clk_core`` at SS, and +36.2 ps and
+98.1 ps of hold at FF, ``clk_core`` to ``clk_atb`` and back. The means lie
within 7 ps of each other at every corner (the project's clock-tree check).

11.6 Hold, power and clock trees
--------------------------------

Hold is fixed at SS, TT and FF in both modes with the same sources as at
900 MHz (section 8). The ECO stage repairs where the flow's view of hold lies
under 4 ps, a view that takes the reference of ``scan_in`` earlier than the
shift constraints do and so reads shift hold more harshly than sign-off. Run
40's worst hold is +12.2 ps at FF, and the hold buffers take 3.67% of
standard-cell area. The macro powers for IR drop scale with frequency to
2.23 mW (128x64) and 1.67 mW (64x64), and the standard cells' power scales
the same way, so the drop of 2.49% on VSS at 900 MHz was expected to rise to
about 2.8%, under the 3% limit. Run 40 gave 2.77% on VSS and 2.39% on VDD,
both at the east packet-buffer macro. The idle power share is a ratio of
two powers at the same clock and stays near its 900 MHz value (8.7%
against 8.2%). The clock trees keep their targets of at most 80 ps of skew
per domain and at most 350 ps of mean insertion on ``clk_core`` and
``clk_atb`` with the means within 40 ps, since insertion does not depend on
the period. Run 39 has 72 ps of skew and means of 301 and 306 ps at SS.

12 Metal-only ECO
=================

Release 2.1 fixes the ring node's handling of a frame that is already open
when its port enables after a reset (interface specification, section 2.1).
The fix is made the way a block whose base layers are committed takes a
late change: the same cells in the same places, with spare gates of section
7.5 joined by new wires. This section describes release 2.1 as built at its
release commit, where release 2.0 stays the checkout's design. From release
2.2 on the fix is part of the RTL, and the stage stays in the flow for a
later change (section 12.3).

12.1 The fix in gates
---------------------

The new rule needs one fact that release 2.0 does not keep: whether the
strobe was 1 on the last ``clk_ring`` edge before the port enabled, and
then whether it has fallen since. The ring domain's reset synchroniser
registers its release, so the ring node's logic reset is still 0 on that
edge, one edge after the synchroniser has released. The byte counter counts
0 to 6 and never reaches its eighth code, 7. In reset the counter now loads
7 when the strobe is 1 and 0 when it is 0. It holds 7 while the strobe stays
1 and returns to 0 when it falls, and the forwarded strobe is held at 0
while the count is 7. Every decode of the counter that selects a byte (the
hop byte at 0, the command at 1, the data at 1 to 5) already excludes 7, so
a frame seen at 7 is neither executed nor forwarded. The state lives in the
counter's unused code, so the fix adds no register. Only the data inputs of
the three counter bits and of the forwarded-strobe register change, and
gates alone can make them.

12.2 Structure
--------------

Every RTL, bench, specification and design-file change is one patch,
``eco/frame.patch``. ``make eco-src`` checks the checkout's sources against
release 2.0's checksums, copies the files that the patch touches and the
fault patches into ``build/kaval_dte_1g_frame/src/``, applies the patch
without fuzz, checks the patched files against release 2.1's checksums,
and writes a design file that points at the copies. ``make eco`` then checks
the frozen build's final DEF against run 39's and runs the stage in
``build/kaval_dte_1g_frame/``. The ECO has its own sign-off configuration
with the same locked limits, a [frozen] table, its goals and its faults.

12.3 Stage
----------

The stage works on the frozen build's final DEF as listed below. No step
is made by hand.

1. The patched RTL is synthesised with the flow's own script.
2. The start's synthesised netlist and the new one are compared register
   by register. The data inputs of ``u_ring_node.byte_count`` bits 0 to 2
   and ``u_ring_node.out_frame`` differ.
3. The fan-in cone of each changed data pin is traced in the start's final
   netlist back to registers and ports, and the new function of each pin
   in the new netlist over the same registers, paired by name, and ports.
   More than 16 such signals stop the stage, since the functions are
   tabled over every value of them.
4. Nets of the start cone may be tapped only if their wires lie on M1 to
   M3, so that rerouting them changes no upper mask. Of nets with one
   function, the deepest in the cone is taken, since it arrives latest and
   helps hold. Cuts of such nets are grown until every new function is a
   function of the cut, from several starts: none, the old data nets, and
   the old data nets with each tap in turn.
5. For each cut the functions are covered in two levels, with the cut
   values that never occur as don't-cares, and synthesis maps the cover onto
   a Liberty file that holds only the seven masters of the spare mix. The
   mapped gates are evaluated over every value of the cone's signals, and a
   mapping that does not give each new function, or that assigns more than
   a plain net, stops the stage.
6. A spare is free while every input is on its cluster's tie net and its
   output loads nothing, so a later fix never takes a spare that an earlier
   one used. Each mapped gate takes the free spare of its master nearest
   the mean place of the changed registers. Of the mappings of at most 24
   gates, the one whose gates lie nearest in sum is taken, and the fewer
   gates break a tie. The spare's inputs leave the tie net for the cut's
   nets or the new nets between spares, which are named with the release's
   prefix (``frame_``) and must not exist in the start, and each changed
   data pin moves to its new net. Every changed net must then have exactly
   one driver and every new net a load. The nets that gained or lost a pin
   lose their wires, and the patched layout is written.
7. Every other net becomes special, with its shapes as special wires, so
   that the router sees them as obstacles and cannot move them. The changed
   nets are routed globally and in detail on M2 and M3 alone. A router
   violation stops the stage.
8. Only the changed nets' routes are taken into the patched layout, after a
   check that each joins the same pins as there. The final views are
   written, and the parasitics are extracted and read back for each
   corner, with setup and hold reported at each reloaded data pin. The stage
   stops if any cell was added, moved or changed.

The method has limits, each of which stops the stage rather than giving a
wrong layout. A change must reach register data pins only, since the
comparison names registers; a changed clock-gate enable or output port is
not mapped. The new functions must depend only on signals that the old
cones already read, since only their nets can be tapped. The functions are
tabled, so the cones may have at most 16 signals. The cut search is
greedy, so it finds a small cut, not the smallest mapping, and it chooses
taps by function and depth alone, not by their drive or by the port paths
that they lie on (section 12.4).

12.4 Result
-----------

The cut is the three old data nets of the counter, the node's frame-in
term ``u_ring_node._0184_`` (strobe, port enable and logic reset), the
strobe behind its hold buffer (``net11843``) and the inverted logic reset
(``_3730_``). Eleven spare gates of four clusters carry the change, as
listed below.

============ ========================================= ===========================
Cluster      Gates used                                Distance from the counter
============ ========================================= ===========================
r10_c05      nor2, nand2, aoi21, oai21                 7.5 um
r10_c06      inv1, nand2, aoi21, oai21                 9.3 um
r09_c05      aoi21, nand2                              19.7 um
r09_c06      nand2                                     20.2 um
============ ========================================= ===========================

The 21 changed nets are the 11 new ones, the four old data nets (each of
them also a tap), the two other taps and the four clusters' tie nets, with 207 um of new wire on M2 and
185 um on M3. The masks that change are M1 (the landing pads of the new
V1 vias), V1, M2, V2 and M3, five in all. V3 and every layer above it are
unchanged, which the [frozen] table holds.

The taps add load to two nets on ring port paths. ``net11843`` is the
strobe behind its hold buffer, and ``_3730_`` the inverted reset that also
gates ``ring_out_frame``. Each gained three AOI21 inputs, one of them 20 um
away. The setup of ``ring_in_frame`` in the block's views rises by 282 ps
at SS, the clock to ``ring_out_frame`` by 90 ps, and ``clk_ring``'s minimum
period arc by 176 ps. Every ring budget still holds by over 4.2 ns
(integration notes, section 2.3). Hold at the four reloaded data pins is
at least 101 ps at FF, so no delay was needed.

12.5 Keeps and goals
--------------------

The ECO's configuration compares the final layout with release 2.0's final
DEF under the keeps listed below.

============ ==================================================================
Keep         Meaning
============ ==================================================================
ports        The block's ports, names and directions
base_layers  The same cells in the same places, fill included
pins         Pin shapes and places
pin_order    Pin edges and order
outline      Die and core
clock_tree   Clock tree cells, places and sinks
layers       Wires, vias and fill on V3 to V9, M4 to M9 and the pad layer
============ ==================================================================

The goals bound the change. No cell is added, removed, moved or resized.
Each used gate drives one new net, and each net that the change taps, each
tie net of a cluster touched and each old data net of a changed register
loses or gains a pin. With 11 gates, 6 taps, 4 clusters and 4 registers
that bounds the rerouted nets at 25. The old data nets are taps as well,
so 21 are rerouted.

13 Register-file clock gating
=============================

Release 2.2 gates the clock of every register-file port by that port's
enable, to bring full-load power from 79.3 mW to at most 55 mW. Release 2.1
clocked both ports of all nine register files every cycle, and their clock
pins took 45.7 mW of it (1.345 pJ an edge on each port), while the table's
read and write enables are high in 34 to 47% of ``clk_core`` cycles, the
packet buffer's write enable in 10% of them and its read enable in 18% of
``clk_atb`` cycles. The function, the trace format and the interface are
those of release 2.1.

13.1 Gates and enables
----------------------

Each port has its own gate in its register file's wrapper, 18 in all, as
listed below. A gate's enable is the very net that drives its port's
enable pin, and its test pin takes ``scan_en``, as every other gate of the
block does.

==================================== ============ ======================== ====================
Gate                                 Clock        Enable (port's own)      Macro pin
==================================== ============ ======================== ====================
``u_table_ram.u_read_gate``          ``clk_core`` ``request.valid``        ``rclk`` of a table
``u_table_ram.u_write_gate``         ``clk_core`` ``newest_valid``         ``wclk`` of a table
``u_buffer_ram.u_low_write_gate``    ``clk_core`` ``buffer_write_enable``  ``u_low`` ``wclk``
``u_buffer_ram.u_high_write_gate``   ``clk_core`` ``buffer_write_enable``  ``u_high`` ``wclk``
``u_buffer_ram.u_low_read_gate``     ``clk_atb``  ``buffer_read_enable``   ``u_low`` ``rclk``
``u_buffer_ram.u_high_read_gate``    ``clk_atb``  ``buffer_read_enable``   ``u_high`` ``rclk``
==================================== ============ ======================== ====================

Each of the seven bank engines holds one table's two gates. The table's
read enable is the valid bit of the E2 request register, so the read is
taken at the edge that ends E2. Its write enable is the valid bit of the
write register loaded with the E4 result, so the write is taken at the edge
that ends E5 (section 3.2). The packet buffer's write enable comes from the
packer's registers. Its read enable is combinational in ``clk_atb``, from
the read pointer against the write pointer, which crosses from
``clk_core`` as a timed path (section 11.5). The gates' latches hold the
enable while the clock is high, so a change of any enable in that phase
cannot cut a pulse short.

A port writes only at an edge where its enable is high, gated or not. A
read port that is not clocked holds its data, exactly as one whose read
enable is low, so no output of the block changes (section 4). The bank
bypass discards a word read at the edge of its write whatever the macro
returns, so the skew between a table's two gates changes no result, and
the packet buffer still never reads a word at the edge at which it is
written.

13.2 Macro clock branch
-----------------------

A gate that drove a register-file clock pin (about 25 fF) directly would
give about 400 ps of slew at SS, over the limits at SS and TT (design
review, finding 13). Each branch is therefore, from the register tree:
trims, the gate, then the BUFx12f SLVT macro buffer of section 8, which
drives the pin alone. The clock-tree stage takes each gate's clock pin off
the tree builder, places the gate beside its buffer, outside its engine's
region, and taps the tree for the gate's clock pin earlier by the delay
of the gate, so that the pin keeps its 30 ps lead on the register mean. A
gate in its engine's region was held up to 20 um from its buffer, with
65 ps of delay at SS against about 20 ps beside it. The gate is ICGx2 SLVT
in the layout, 18 to 20 ps at SS, where the wrapper's ICGx1 RVT took 35 to
41 ps, and every ps of gate delay moves the tap further up the tree.

13.3 Shift and capture
----------------------

In shift ``scan_en`` is high, so every gate is open and ``scan_clk``
reaches all 18 macro clock pins, which the project's clock-tree check lists
among ``scan_clk``'s sinks. A gate whose test pin took ``test_mode`` would be
held open by a constant in shift, and the project's shift measure, which
frees ``scan_en`` only, would find no edge at the macro pins (design review,
finding 14). In capture the gates follow the functional enables.

The project's clock-tree check lists every macro clock pin at each corner
in both modes, with its arrival, its lead on the domain's register mean,
its slew and the cells on its path from the clock mux
(``checks/clock_tree/macro_pins.tsv``). It fails where ``clk_core`` reaches
fewer than 16 macro pins in ``func``, ``clk_atb`` fewer than 2 or
``scan_clk`` fewer than 18 in shift, where a pin has no clock or no rising
edge, where a gate drives a pin with no buffer between, where a pin's slew
exceeds the macro Liberty's limit (227 ps), and where the lead at SS lies
outside 0 to 60 ps, since a lag costs hold at the macro inputs and a wider
lead costs write setup. On the layout of run 51 the leads run from 21 to
42 ps at SS and the worst pin slew is 39 ps.

13.4 Timing
-----------

The gates change the clock branches of the macros and add 18 enable
endpoints. The layout of release 2.2 (run 51) gave the figures below, with
those of release 2.1's layout (runs 45 and 46) beside them. The table loop
and gate enable rows come from OpenSTA on the final netlist and SPEF with
5% OCV (``make budget-paths``), run on both layouts with the same script.

=============================================== ================= =================
Figure                                          Release 2.1       Release 2.2
=============================================== ================= =================
Table loop, worst macro read path, SS           +44.6 ps          +57.6 ps
Lead of the ``clk_core`` macro pins, SS mean    34.4 ps           30.3 ps
Into the port gates' enables, SS setup          n/a               +271.0 ps
Into the port gates' enables, FF hold           n/a               +151.5 ps
Setup, func, SS (sign-off)                      +48.5 ps          +38.7 ps
Hold, FF (sign-off)                             +12.2 ps          +6.9 ps
=============================================== ================= =================

The worst enable path starts at the packer's write pointer and ends at the
packet buffer's high read gate. The table gates' enables come from
flip-flops and keep more. The gates' clocks arrive 40 to 60 ps before
their macro pins, which eases hold at the gates.

13.5 Power by class
-------------------

Power on the full-load run (``+test=workload``, four operations every
``clk_core`` cycle, typical corner) is split by class below, by the
project's power breakdown of the sign-off's power outputs.

================================= ============ ============
Class                             Release 2.1  Release 2.2
================================= ============ ============
Register-file clock pins          45.68 mW     15.96 mW
Register-file data pins, leakage  1.30 mW      1.30 mW
Macro figures of the limits       18.95 mW     18.95 mW
Clock-tree cells and clock gates  4.41 mW      4.51 mW
Flip-flops and latches            6.57 mW      6.56 mW
Other logic                       2.34 mW      2.51 mW
Standard-cell leakage             0.05 mW      0.06 mW
Total                             79.30 mW     49.85 mW
================================= ============ ============

The table ports are clocked at 34 to 47% of ``clk_core``'s edges in this
run, the packet buffer's write ports at 10% and its read ports at 20% of
``clk_atb``'s. The macro figures of the limits are added by the sign-off
for every instance whatever its activity, and are 38% of the total. The
breakdown fails where a macro clock pin takes more than 90% of its clock's
edges, because a gate held open changes power alone and neither the bench
nor the equivalence check sees it.

14 Twelve-bank derivative
=========================

Release 3.0 adds a second level, ``kaval_dte_1g_b12``: the same RTL built
with ``NUM_BANKS`` = 12, for a core whose loads and stores come from more
distinct PCs than seven banks hold. The table has 1,536 entries in twelve
128x64 register files, and the packet buffer keeps its two 64x64 files. The
trace format, the interface, the port budgets, the 1 GHz clocks and the
register-file clock gating of release 2.2 are unchanged, so one host
decoder serves both levels and reads the bank count from GEOMETRY, which
reads 0x0100800C. Release 2.2 stays the seven-bank level and rebuilds its
signed-off layout byte for byte.

14.1 Build
----------

The top's ``NUM_BANKS`` defaults to ``KAVAL_DTE_BANKS``, which is 7 unless
defined. The derivative's design file, ``design_b12.json``, defines it as
12 for the RTL and for the testbench alike, and
``signoff/kaval_dte_1g_b12.toml`` judges that level against its own locked
limits. The testbench never sets or reads the design's parameter. Every
directed case derives its PCs from the bank count, so at 7 banks each run
keeps release 2.2's stimulus, and at 12 banks each conflict, holder-form and
alias case occurs, which the runs check against the model (design review,
finding 85).

``make CONFIG=kaval_dte_1g_b12`` builds the derivative in
``build/kaval_dte_1g_b12/``. Its layout settings that differ from the seven-
bank grade's stand in ``flow/kaval_dte_1g_b12.tcl``.

14.2 Size and outline
---------------------

Synthesis gave 57,962 cells with 14,257 registers (44,863 and 10,817 at 7
banks), and the first placement with repair 66,240 placed instances
(50,015 at 7 banks), against the plan's estimate of about 69,000 at the
end of the flow. The outline follows from the netlist by the rule of
section 7.1, as the floorplan stage of run 55 derived it
(runs/16_derivative.rst).

================================ ==============
Item                             Value
================================ ==============
Standard cells with scan         8,636.2 um2
Table macros (12 x 8.36 x 33.6)  3,370.8 um2
Buffer macros (2 x 8.36 x 28.0)  468.2 um2
Core area at 54%                 23,102.0 um2
Core width x height (snapped)    128.142 x 180.360 um
Core area (snapped)              23,111.7 um2
Die width x height               130.302 x 182.520 um
Die area                         23,782.7 um2
================================ ==============

The outline is fixed from this run. The floorplan check holds each level
to its own outline and table-macro count, and the derivative's locked
limits bound its die area at 23,782.8 um2 (design review, finding 87).

14.3 Regions
------------

Four macros stack to 134.4 um and six would need 201.6 um, more than the
core's height, so the twelve table macros stand in three columns of four.
Columns A and B stand back to back as at seven banks, and column C faces
west, so each engine sits beside its own macro's pins. The regions are
sized from each unit's measured area at one density, 42.2% before repair,
and are listed below from west to east.

================= =================================================================
Region            Contents
================= =================================================================
West              Commit pins, ``clk_core`` entry, C0 to C2, engines of banks 0 to 3
Table column A    Banks 0 to 3, pins facing west (x 37.692 um)
Table column B    Banks 4 to 7, mirrored, pins facing east (x 46.052 um)
Middle            Engines of banks 4 to 11
Table column C    Banks 8 to 11, pins facing west (x 94.662 um)
East              Return crossbar, encoders, group assembly, packer, ATB side
East edge         Packet buffer, flush with the edge from the south corner
================= =================================================================

Only M6 crosses a column horizontally, since the register files block M1 to
M4 and M8 carries the grid. Left to itself the timing-driven placer spread
the packer and group assembly west across column C, and global routing had
1,330 gcell edges over their adjusted capacity, all of them over column C
and its ends. The east units are therefore held east of column C during
global placement, and free again for repair and the tree. The spare grid
splits the core 9 by 13.

14.4 Pins
---------

The derivative has the same 541 ports under the same plan as section 7.3.
The commit span is centred on the longer west edge, and the pins that keep
places of release 1.0 keep their offsets from the west end of the north
edge and the south end of the east edge. Those in the east half of the
north edge keep their offsets from its east end (20.736 um further east),
and ``scan_en`` keeps its offset from the edge's middle. The table below
lists the offsets that differ from section 7.3. ``scripts/pin_places.tcl``
writes the derivative's pin-place table from its pin stage
(``constraints/kaval_dte_1g_b12.pins.tsv``), and the floorplan check holds
the layout to it.

================== ===== ======================================================
Interface          Edge  Offsets (um)
================== ===== ======================================================
Commit, 4 slots    west  y 29.196 to 153.324, ``cmt_ctx`` y 89.100 to 93.420
``rst_core_n``     west  y 157.644
``clk_core``       west  y 159.660
``ring_out_*``     north x 125.484 to 127.020
``scan_in[3:0]``   north x 127.596 to 127.884
``scan_en``        north x 67.980
``rst_ring_n``     north x 114.636
``test_mode``      north x 116.844
``scan_clk``       north x 118.572
``clk_ring``       north x 118.668
================== ===== ======================================================

14.5 Clock trees
----------------

The derivative has 28 port clock gates (24 on the tables, 4 on the packet
buffer), each ahead of its kept macro buffer with its test pin on
``scan_en``, by the rules of section 13.2. ``clk_core`` reaches 26 macro
clock pins and ``clk_atb`` 2, and ``scan_clk`` reaches all 28 in shift.

With the RTL's RVT clock gates the tree stage put ``clk_core``'s mean at
350.0 ps at SS, and ``clk_atb``, padded to meet it, at 364.2 ps. Three
settings of the derivative bring the tree within its targets:

* every clock gate is swapped to the SLVT cell of the same size before the
  tree is built, which took the mean to about 301 ps at the tree stage;
* the padded trees (``clk_atb``, ``clk_ring``) may stop up to 32 ps ahead
  of ``clk_core``'s mean, within the 40 ps match;
* after routing, a leaf net whose registers all lie more than 70 ps before
  the latest register of their clock gets a trim at its root, and a macro
  clock pin that far ahead is trimmed by that distance alone (51 leaf and
  17 macro trims). The leaves by the ``clk_core`` root and the earliest
  macro pins had come 80 ps before the registers behind the middle and east
  gates, a spread that no setting of the tree closed.

The macro trims cost the table loop its margin: its worst path at SS keeps
+2.3 ps by the sign-off's timing (bank 0, read data to ``newest_entry``),
against +57.6 ps at seven banks.

Release 3.1 replaces these trims by a balance of the tree's branches and
aims each table's read port at its own bank (section 14.7).

Nets into clock gates count as leaves for the router's clock layer range,
so the router took the trunk rule's nets into clock gates down to M2 and
M3, where their delays reached 270 ps at global route. A hook holds every
trunk-rule net to M4 to M7 (``tools/README.rst``).

After routing, repair_design runs again on the rerouted, extracted wires
while slews are over the limit, and the driver of a two-pin net longer
than 40 um whose load comes above 60% of the limit is taken to BUFx12f.
Repair in the routed round had driven an engine's result to the return
crossbar from a BUFx3 90 um west of its load (0.41 ns of slew at SS
against 0.32 ns).

14.6 Figures
------------

The derivative's figures are those of run 74, the sign-off of run 73's
layout, and of the project's checks on it (runs/16_derivative.rst),
beside release 2.2's from run 51. Both levels meet every target.

================================== ================== ==================
Figure                             Release 2.2        Derivative
================================== ================== ==================
Die                                109.566 x 153.360  130.302 x 182.520
Placed instances                   54,523             73,704
Standard-cell area                 7,388 um2          9,941 um2
Setup, SS                          +38.7 ps           +2.3 ps
Hold, FF                           +6.9 ps            +3.8 ps
Skew, ``clk_core`` at SS           71 ps              77 ps
Mean insertion core / ATB, SS      302 / 316 ps       318 / 304 ps
Insertion match, worst corner      13 ps (SS)         14 ps (FF)
Hold buffers                       3.19%              3.56%
Idle share of full load            7.7%               10.0%
SLVT share                         6.2%               9.0%
Static IR drop, worst rail         1.33%              1.24%
Spare gates                        544, 1.00%         688, 0.93%
Scan chains (flops a chain)        1,351 to 1,352     1,781 to 1,782
Full-load power                    49.85 mW           61.24 mW
================================== ================== ==================

The power split by class is listed below (``make power-breakdown``). The
twelve table clock pins of the derivative take less than the seven of
release 2.2, since each bank is enabled in a smaller share of the cycles,
and the limits' fixed macro figures (30.10 mW) are half of the total. The
derivative has no power goal.

====================================== =========== ===========
Class (mW)                             Release 2.2 Derivative
====================================== =========== ===========
Register-file clock pins               15.96       14.75
Register-file data pins and leakage    1.30        1.96
Macro figures of the limits            18.95       30.10
Clock-tree cells and clock gates       4.51        5.05
Flip-flops and latches                 6.56        6.16
Other logic                            2.51        3.10
Standard-cell leakage                  0.06        0.12
Total                                  49.85       61.24
====================================== =========== ===========

Loops over more PCs than seven banks hold warm up over
more groups after each sync: with the reset sync interval of 0x400 groups
a loop of 1,536 strided PCs is predicted in about a quarter of its groups,
so a sync interval of at least 0x1000 is advised on the derivative for such
loops (design review, finding 90).

14.7 Release 3.1: margin and cell name
--------------------------------------

Release 3.1 keeps the derivative's RTL, testbench, models and limits, and
rebuilds its clock tree so that the table loop keeps its margin; its
hand-off views carry the cell name ``kaval_dte_b12``. The locked limits
stay the contract. The targets below are this specification's, tighter
where a receiving team needs room that the limits leave to the block.

================================ ============= ==========================================================
Target                           Value         Reason
================================ ============= ==========================================================
Setup at SS, every path in func  +25 ps or     Flat timing at a cluster top read hold and setup 4 to 6 ps
                                 more          worse inside a block, and the flow's slack came within
                                               10 ps of sign-off's; a goal of the derivative's
                                               configuration
Table loop of every bank at SS   +40 ps or     The register files have typical views only, and their
                                 more          240 ps read is the one arc in the loop that a slow view
                                               could lengthen, by about 15%; a project check
Hold, every corner and mode      +6.9 ps or    Release 2.2's margin, for the same flat-timing loss; a
                                 more          goal of the derivative's configuration
Skew per domain, every corner    80 ps or less The locked limit, with the macro pins counted
Mean insertion at SS; match      350 ps; 40 ps The locked limits
Hold buffers; idle; SLVT; IR     8%; 15%;      The locked limits
drop                             28%; 3%
Operations, beats per 1,000      4,000; 1,000  The locked goals
cycles
Global-route edges over the      1,517 or      No worse than release 3.0
adjusted capacity                fewer
================================ ============= ==========================================================

The release 3.0 tree reached the sinks by the ``clk_core`` pin (capture,
index and request registers, column A) about 50 ps before the registers
of the middle and east gates. The spread was wire from the pin, which
enters in the north-west corner and stays there: the late groups hang off
two tree nets of 109 and 180 um. The derivative's tree is therefore
balanced at its branches. A branch is the set of clock gates of one
bank's engine, or any other gate at the top of a gated subtree, or the
leaf net of registers behind no gate. After the tree is built, every
branch whose registers' mean lies before the 90th percentile of the
branch means at SS gets pads (BUFx2) at its root, the clock pins of its
gates, until it meets that percentile. The near branches so take the same
depth as the far ones, and a bank moves as a whole. Nets of the tree that
span under 10 um keep the default routing rule.

Each table's read port is tapped only from the nets above the gate of
its read data's capture registers (``newest_entry`` and the result
registers of its bank), so that routing moves the port and those
registers together. It is aimed 40 ps ahead of their mean at the tree
stage, and trimmed after routing to a 30 ps lead.

Routing brought the latest registers of a new tree anywhere from 358 to
394 ps at SS, far more than the tree stage foretold. After routing, the
buffers between the gates and the latest 1% of the registers take
BUFx16f, every branch more than 30 ps before the latest register is
padded up to that, and the padded trees get root pads to keep their
match. A read pin is trimmed only while its table loop keeps 45 ps, and a
trim is taken out for a loop under that only while the pin stays within
70 ps of the latest register, since the skew limit comes first.

The figures of the release are those of run 98's layout (runs 101 to
105; runs/17_margin.rst). Every target is met but one: bank 6's table
loop keeps +32.9 ps at SS by the project check, which times the final
netlist on the flow's extraction (sign-off's own worst setup, over every
path, is +40.7 ps). Its loop path is about 60 ps longer than the other
banks', most of it hold cells that hold repair put on endpoints shared
with short paths, and the read lead it would need puts its read pin more
than 80 ps before the latest register. It stands in signoff/pending.

================================== ==================== ====================
Figure                             Release 3.0          Release 3.1
================================== ==================== ====================
Setup at SS, sign-off              +2.3 ps              +40.7 ps
Table loop, worst bank at SS       -5.3 ps (bank 6)     +32.9 ps (bank 6)
Table loop, the other banks        -3.4 to +113.4 ps    +44.1 to +81.1 ps
Hold, sign-off                     +3.8 ps              +12.5 ps
Skew ``clk_core`` at SS (flow)     77.3 ps              75.9 ps
Mean ``clk_core`` / ``clk_atb``    314.1 / 299.9 ps     316.4 / 296.7 ps
at SS (flow)
Trims after routing                51 leaf, 17 macro    5 macro, 14 buffers
                                                        sized
Global-route edges over capacity   1,517                391
Placed instances                   73,704               72,834
Hold buffers, share of cell area   3.56%                2.35%
Idle share; SLVT share             10.0%; 9.0%          11.5%; 11.9%
Full-load power                    61.24 mW             61.52 mW
================================== ==================== ====================

14.8 Release 3.2: loops without hold cells, and the hand-off by level
----------------------------------------------------------------------

Release 3.2 keeps release 3.1's routed layout of the derivative (run 98)
and its clock tree, and changes only the hold repair, in a stage after
routing. The targets of section 14.7 stand, and the locked limits now
hold the margins as goals: setup at SS in func of +25 ps or more and
hold of +6.9 ps or more. The table loop of every bank must keep +40 ps
at SS by the project check with no hold cell on a loop path that the
loop's own hold does not need, and the clock tree must stay as it was:
every clock cell in place, every clock wire kept, and every sink within
0.1 ps of run 98 at SS, TT and FF.

Hold repair before routing had left 67 delay cells in the loop cones,
the cells between a table's read data and the data pins of its own
engine's registers: 57 in bank 6 (two of them, 123.4 ps at SS, on its
worst loop path) and 10 in banks 0, 4, 5 and 7. They served short paths
from the engine's own registers (``previous_entry``, ``lookup_addr``,
``lookup_use_*``) that join the loop at the mux before ``newest_entry``
and the result registers, and those paths kept 32.6 ps or more of hold
with them at FF. The loops' own hold, from the table, is 167 ps or more.

The stage (``5_4_loop_hold``) runs on the layout that the routed repair
writes, run 98's in this release. It
fixes every cell that a clock passes and holds every clock net's wiring,
removes the hold cells of the loop cones, and pads each loop register
under 16 ps of hold on the leg of its worst short path, ahead of the
first loop cell that the path enters, with the smallest HB cell that
clears it and 25 ps of setup left through it. New cells are placed with
every other cell locked and routed around the held clock wires. The
16 ps stand for the 12 ps of the flow's hold repair and about 3 ps that
the flow's extraction reads these paths slower than sign-off's.

The flow's extraction gives every net more capacitance than sign-off's
(sign-off's is 0.87 times the flow's, median over all nets). On one path
the loop check, which reads the flow's parasitics, sits 7.2 to 11.2 ps
under sign-off's timing (run 98, banks 5 and 6): the cells of the data
path are slower and the capture clock up to 1.6 ps earlier, while the
table read, the pessimism credit, the setup time and the uncertainty
agree within 0.2 ps. Each bank's worst loop on the check sits 3.2 to
8.3 ps under its worst on sign-off's parasitics. The check keeps the
flow's parasitics and so judges the loops with that margin.

The figures of the release are those of run 107's layout
(runs/18_loop_hold.rst).

================================== ==================== ====================
Figure                             Release 3.1          Release 3.2
================================== ==================== ====================
Table loop, worst bank at SS       +32.9 ps (bank 6)    +57.0 ps (bank 1)
(check)
Bank 6's loop, check / sign-off    +32.9 / +40.7 ps     +80.2 / +86.2 ps
parasitics
Hold cells in the loop cones       67                   0
Delay cells on short legs          none                 11
Setup at SS, sign-off              +40.7 ps             +54.4 ps
Hold, sign-off                     +12.5 ps (FF)        +12.5 ps (FF)
Skew ``clk_core`` at SS            76 ps                76 ps
Mean ``clk_core`` / ``clk_atb``    320 / 300 ps         320 / 300 ps
at SS (clock-tree check)
Hold buffers, share of cell area   2.35%                2.31%
Idle share; SLVT share             11.5%; 11.9%         11.5%; 12.0%
Global-route edges over capacity   391                  391
Full-load power                    61.52 mW             61.52 mW
================================== ==================== ====================

The derivative's hand-off folder holds its own ``kaval_dte_b12`` views
alone, and the ``kaval_dte`` views that they are renamed from stay in the
build (integration notes, section 9). The RTL module ``kaval_dte_b12``
(``rtl/kaval_dte_b12.sv``) is ``kaval_dte`` with ``NUM_BANKS`` = 12; the
hand-off netlist is proved equal to it, and a bench with both cells in
one compile checks each against the reference model at its own count.

15 Reset fixes on both levels
=============================

Releases 2.3 (seven banks) and 3.3 (the derivative) carry two fixes of
the shared RTL, for resets that overlap (sections 2.3 and 3.3),
and lay both levels out anew from one commit. The targets, limits, die,
pins and trace format of releases 2.2 and 3.2 stand.

The new netlists drew new layouts, on which three faults of the flow
showed. Each is mended in the flow, for both levels where it applies.

* Clock trunks on the trunk rule found no way over the derivative's east
  macro column, since the rule's double spacing left no room on M6, the
  only layer across it, and the router took them round the column's end.
  The tree came out of global routing 140 ps later than it was built. The
  global route now routes once as a trial, and each trunk whose guides run
  more than half again its pins' span plus 20 um takes the default rule
  before the route that stands. Both levels route so.
* On the seven-bank level the legaliser moved one table's read-clock
  buffer and gate 28 um from the pin, round the column, so that the pin
  came 14.6 ps after the register mean. The tree stage now sets a macro
  clock buffer or gate that the legaliser leaves more than 10 um from its
  pin on free rows beside the pin's edge. The derivative's places met
  every lead and are kept.
* The routed repair decided whether to repair hold on the figure from
  before its balance pads, which had taken hold from 12.0 to 2.3 ps. It
  now measures again after the pads. Its slew rounds aim at 304 ps, 5%
  under the library's limit, since sign-off's extraction read 323 ps where
  they had counted no pin over, and a table's read port further than
  70 ps before the latest register is trimmed toward it while its loop
  keeps the floor, which brought one pin back inside the skew limit.

The figures of the release are those of the release run
(runs/19_reset.rst).

================================ ================= =================
Figure                           Release 2.3       Release 3.3
================================ ================= =================
Setup at SS, sign-off            +49.5 ps          +56.2 ps
Hold, sign-off                   +11.7 ps (FF)     +9.6 ps (FF)
Table loop, worst bank at SS     +42.0 ps (bank 4) +49.3 ps (bank 5)
(check)
Skew ``clk_core`` at SS          69 ps             68 ps
Mean ``clk_core`` / ``clk_atb``  312 / 323 ps      328 / 310 ps
at SS (clock-tree check)
Hold buffers, share of cell area 2.21%             2.46%
Idle share; SLVT share           8.0%; 8.2%        12.9%; 12.2%
Global-route edges over capacity 2,306             722
Full-load power                  50.06 mW          61.73 mW
================================ ================= =================
