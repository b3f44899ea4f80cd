.. ============================================================================
.. integration.rst
.. Notes for placing Kaval-DTE in the cluster
.. ============================================================================

===========================
Kaval-DTE integration notes
===========================

1 Block
=======

Kaval-DTE is one flat hard block of 109.566 x 153.360 um, placed once per
core, eight times in the cluster. Signals use M1 to M7 only. M8 and M9 carry
the supply straps, which the cluster grid lands on. The register ring runs
through all eight instances on ``clk_ring``. A frame addressed to the n-th
node on the ring carries a hop count of n - 1, so no instance needs a strap
or an address pin. Each node adds one ``clk_ring`` cycle of latency. All
instances leave reset with ATB_ID 0x10, so the debug host gives each its own
ATB_ID before it sets ENABLE.

The hand-off holds the GDS, the LEF abstract, Liberty views of modes
``func`` and ``shift`` at the slow, typical and fast corners, the
scan-inserted netlist, one extracted SPEF for all corners, the SDC of each
mode and the scan chain order. ``make handoff`` builds them in
``build/kaval_dte_1g/handoff/``, and ``make compare-views
integration-figures`` gathers the tables of these notes again. Figures in
these notes come from the layout of release 2.3 (final DEF
b989bd17f0751ed41d7a38a745816437, the release run of commit 420afef),
unless a section names another.

Release 2.0 is the 1 GHz speed grade: ``clk_core`` at 1 GHz and ``clk_atb``
at 500 MHz, from one PLL with rising edges aligned. It has the die, the 541
pins in their places and layers, the supply straps and the register map
(with GEOMETRY at ring address 0x09) of release 1.2, so either grade fills
the same place in the cluster, and the eight instances of one cluster must
be of one grade. The port budgets are those of the 900 MHz grade in
absolute time. What changes for integration is the clock period, the
Liberty views, the insertion figures below, the power, and the spare cells
of section 7.

Release 2.1 is release 2.0's layout with a metal-only fix of the ring node
(block specification, section 12). A frame that is already open when the
node's ring port enables after a reset is now dropped whole (Kaval-DTE
interface, section 2.1). At its release commit, c925ad9, ``make
eco-handoff`` builds its hand-off in ``build/kaval_dte_1g_frame/handoff/``,
and ``make compare-start`` compares it with release 2.0's. The die, the 541
pins, the LEF abstract, the supply straps and the scan chain order are
release 2.0's, unchanged, and so are the cells and their places. Five masks
differ: M1, V1, M2, V2 and M3. The timing views change at the ring pins
alone, as section 2.3 lists, and every budget is still met by over 4 ns.

Release 2.2 gates the clock of each register-file port by its enable
(block specification, section 13) and holds release 2.1's ring fix in its
RTL, so its function and register map are release 2.1's. It is laid out
afresh on the same die: the 541 pins, their layers, the LEF abstract and
the supply straps equal release 2.1's, and the cluster grid lands as
before. Every cell place, every arc of the timing views, the SPEF and the
scan chain order are new and must be taken whole from its hand-off, which
``make handoff`` builds in ``build/kaval_dte_1g/handoff/``. Full-load power
falls from 79.3 to 49.9 mW (section 5.2), every port budget is met (section
2.2), and the clock insertion moves by a few ps (section 3.1).

Release 2.3 mends two faults of the RTL for resets that overlap (Kaval-DTE
interface, sections 2.2, 3.1 and 5.3) and is laid out afresh on the same
die, with the same 541 pins, layers, LEF abstract and supply straps. As
with release 2.2, every cell place, timing arc, the SPEF and the scan
chain order are new and must be taken whole from its hand-off. The port
budgets are met as before (section 2.2), the clock means move by up to
10 ps (section 3.1), and full-load power is 50.06 mW (section 5.2).

2 Pins
======

2.1 Placement
-------------

The pins follow the pin plan of the block specification, section 7.3, which
is the change from release 1.0. Every bus is in index order, every pin has a
place computed from the plan, and no pin moves between builds. The commit
port leaves the west edge slot by slot, each slot's valid, store, size,
address and PC bits together, so the commit buses below read ascending from
the south with the other slots' fields between them. The load-store unit's
edge must cover y 14.652 to 138.780 um and reach no further north, since
``rst_core_n`` and ``clk_core`` stand north of that span, where the cluster
reaches them. The ring pins assume the eight instances in one row, all
unmirrored, with the ring running from west to east. Each ``ring_out_*``
group then faces the next instance's ``ring_in_*`` across the core between
them, in mirrored order, so that the nine wires nest without crossing.

The pins are listed below by interface as the LEF abstract gives them. Edge
pins are 24 nm wide and reach 84 nm into the die. Pitch is the smallest
spacing between the bits of a bus.

================= ============== ==== ====== ===== ===== ========== ==================== =======================
Interface         Port           Bits Dir    Side  Layer Pitch (um) Span (um)            Order from S or W
================= ============== ==== ====== ===== ===== ========== ==================== =======================
Commit            cmt_valid      4    input  west  M4    29.952     y 14.652 to 109.980  bit 0 first, ascending
Commit            cmt_pc         192  input  west  M4    0.288      y 29.916 to 138.780  bit 0 first, ascending
Commit            cmt_addr       192  input  west  M4    0.288      y 16.092 to 124.956  bit 0 first, ascending
Commit            cmt_size       12   input  west  M4    0.288      y 15.228 to 111.132  bit 0 first, ascending
Commit            cmt_store      4    input  west  M4    29.952     y 14.940 to 110.268  bit 0 first, ascending
Commit            cmt_ctx        16   input  west  M4    0.288      y 74.556 to 78.876   bit 0 first, ascending
ATB               atb_data       64   output east  M4    0.192      y 59.148 to 71.244   bit 0 first, ascending
ATB               atb_bytes      3    output east  M4    0.192      y 71.436 to 71.820   bit 0 first, ascending
ATB               atb_id         7    output east  M4    0.192      y 72.012 to 73.164   bit 0 first, ascending
ATB               atb_valid      1    output east  M4               y 73.356 to 73.356   single
ATB               atb_ready      1    input  east  M4               y 73.548 to 73.548   single
ATB               atb_afvalid    1    input  east  M4               y 73.740 to 73.740   single
ATB               atb_afready    1    output east  M4               y 73.932 to 73.932   single
Ring              ring_in_data   8    input  north M5    0.192      x 3.228 to 4.572     bit 7 first, descending
Ring              ring_in_frame  1    input  north M5               x 3.036 to 3.036     single
Ring              ring_out_data  8    output north M5    0.192      x 104.748 to 106.092 bit 0 first, ascending
Ring              ring_out_frame 1    output north M5               x 106.284 to 106.284 single
Test              scan_clk       1    input  north M5               x 97.836 to 97.836   single
Test              test_mode      1    input  north M5               x 96.108 to 96.108   single
Test              scan_en        1    input  north M5               x 57.612 to 57.612   single
Test              scan_in        8    input  north M5    0.096      x 2.028 to 107.148   bit 7 first, descending
Test              scan_out       8    output north M5    0.096      x 14.700 to 15.372   bit 7 first, descending
Clocks and resets clk_core       1    input  west  M4               y 145.116 to 145.116 single
Clocks and resets rst_core_n     1    input  west  M4               y 143.100 to 143.100 single
Clocks and resets clk_atb        1    input  east  M4               y 111.372 to 111.372 single
Clocks and resets rst_atb_n      1    input  east  M4               y 75.276 to 75.276   single
Clocks and resets clk_ring       1    input  north M5               x 97.932 to 97.932   single
Clocks and resets rst_ring_n     1    input  north M5               x 93.900 to 93.900   single
================= ============== ==== ====== ===== ===== ========== ==================== =======================

2.2 Budgets and slack
---------------------

Every port budget counts from the register nearest its clock's mean arrival
(section 3), against a BUFx2_ASAP7_75t_R driver and a 4 fF load. The
hand-off SDC names that register's clock pin as found on the final layout.
The budgets and the slack left on the final layout are listed below. Slack is
from flat timing of the netlist and SPEF with the mode's constraints, less
the driving cell as in the views, at SS and FF with 5% OCV.

============== ===== ======== =========== ======== ======= ======== =======
Port           Mode  Clock    Max, min ps SS setup SS hold FF setup FF hold
============== ===== ======== =========== ======== ======= ======== =======
cmt_* in       func  clk_core 445, 0      +135.7   +59.6   +310.9   +19.2
atb_ready in   func  clk_atb  1000, 0     +292.9   +148.3  +624.9   +55.7
atb_* out      func  clk_atb  1220, 0     +478.5   +118.2  +606.9   +52.2
ring_in_* in   func  clk_ring 4500, 0     +4311.8  +84.9   +4779.0  +32.0
ring_out_* out func  clk_ring 4500, 0     +4821.2  +140.7  +5019.4  +67.5
scan_in in     shift scan_clk 2500, 0     +6813.7  +97.0   +7001.2  +39.0
scan_out out   shift scan_clk 2500, 0     +6794.2  +184.9  +7011.1  +71.3
============== ===== ======== =========== ======== ======= ======== =======

Inside the block a ring input takes about 0.8 ns to its register and a ring
output about 0.3 ns from its register at SS (the 10 ns period less the
4.5 ns budget, the 300 ps uncertainty and the slack), so a direct wire from
one instance's ``ring_out_*`` to the next one's ``ring_in_*`` has most of
the period.

The Liberty views agree with the flat slack above within 9.6 ps on every
functional port at every corner (``make compare-views``), and where they
differ they read low, so they need no correction. In ``func`` the views of
the scan pins, which only the 10 ns bound times, differ from flat timing by
up to 320 ps, and integration need not time them.

2.3 Release 2.1
---------------

This section gives release 2.1's views against release 2.0's, for a cluster
that still holds them.

The fix's gates load the ring strobe's input net and the ring node's
inverted reset, so three arcs of the views move, each at the ring port and
each well inside its budget. The changes from release 2.0's views to
release 2.1's are listed below (``make compare-start``). The views of
``shift`` move by the same amounts. No other arc moves by more than
0.5 ps, but for the setup of ``ring_in_data`` (up to 4.2 ps at SS) and of
``scan_in[1]`` (0.6 ps at SS).

================== ============================ ======== ======== ========
Pin                Arc                          SS ps    TT ps    FF ps
================== ============================ ======== ======== ========
ring_in_frame      setup to ``clk_ring``        +282.2   +172.7   +111.3
ring_out_frame     ``clk_ring`` to output, fall +90.0    +53.4    +34.7
clk_ring           minimum period               +176.4   +108.5   +69.9
================== ============================ ======== ======== ========

In flat timing the worst ``ring_in_*`` setup path at SS now starts at
``ring_in_frame`` with 4,212.4 ps of slack (4,388.3 ps in release 2.0), and
the worst ``ring_out_*`` path keeps 4,786.1 ps (4,866.1 ps). Hold at FF is
unchanged: 35.7 ps into the ring node and 72.1 ps out of it. A cluster that
timed the ring with release 2.0's views must time it again with release
2.1's, and keeps the same budgets.

A debug host follows the rule of the interface specification's section
2.1 in release 2.1. A frame sent so that its byte 0 arrives before the
node's first enabled edge may be dropped, and is then not returned. A host
whose first frame brings byte 0 three ``clk_ring`` cycles or more after
``rst_ring_n`` rises has it taken, as in earlier releases. One that sends
earlier waits for the frame and sends it again when it does not come back.
A frame is never executed in part.

``atb_afvalid`` has the budget of ``atb_ready``. The resets are bounded to
one period of their own clock with no removal check (section 4). In ``func``
the scan pins, and in ``shift`` the functional pins, are held still and are
bounded only by the 10 ns ``scan_clk`` period. ``test_mode`` is a static
strap with no timing.

3 Clocks
========

3.1 Insertion
-------------

The insertion of each clock from its pin to the register clock pins is
listed below, from flat timing of the final layout with an ideal edge at the
pin and 5% OCV. Earliest and latest are the early and late arrivals over all
sinks, the register-file clock pins included. Mean is the register mean
(midway between early and late) that the port budgets count from. The last
two columns are the minimum and maximum clock-tree paths in the Liberty
views, which carry no OCV.

======== ====== ======== ===== ====== ======== ========
Clock    Corner Earliest Mean  Latest View min View max
======== ====== ======== ===== ====== ======== ========
clk_core SS     241.7    299.2 361.3  254.6    346.4
clk_core TT     186.3    227.3 274.9  196.4    263.9
clk_core FF     153.7    188.8 229.0  161.9    219.8
clk_atb  SS     256.1    307.4 334.2  269.7    320.7
clk_atb  TT     199.6    237.3 258.5  210.3    248.3
clk_atb  FF     170.2    200.7 219.2  179.2    210.6
clk_ring SS     273.2    300.0 326.7  287.8    313.4
clk_ring TT     210.2    230.6 253.1  221.5    242.9
clk_ring FF     177.3    194.6 215.7  186.7    207.2
scan_clk SS     336.3    401.3 469.5  354.1    449.1
scan_clk TT     261.9    309.0 361.5  275.8    346.1
scan_clk FF     219.7    260.4 306.6  231.3    293.9
======== ====== ======== ===== ====== ======== ========

All figures are in ps. The ``scan_clk`` figures are taken with the case
analysis on ``scan_en`` removed, because the timer passes no edge through a clock gate whose test
enable is held at 1. The earliest sinks of ``clk_core`` and ``clk_atb``
are the register-file clock pins, which lead the registers by design. With
the ``BUFx2_ASAP7_75t_R`` driver of the sign-off constraints the insertion is
about 13 ps longer at SS.

3.2 Balancing the instances
---------------------------

``clk_core`` and ``clk_atb`` come from one PLL with rising edges aligned at
the block's pins, and their crossings inside the block are timed as
synchronous paths. The cluster must therefore deliver both clocks to the pins
of each instance with the same arrival, within the 8 ps hold uncertainty
that the block was closed with. Inside the block ``clk_atb``'s mean lies
8.2 ps after ``clk_core``'s at SS and 11.9 ps at FF, so the eight
instances can be balanced as one group on both clocks.

The cluster's own launching and capturing registers for the commit and ATB
ports are clocked later than the block's pins by the mean insertion of the
table above, so that each port budget holds as closed. A cluster register
balanced to the views' maximum clock-tree path would instead launch up to
47 ps late on ``clk_core`` at SS and eat into the commit input budget, and
one balanced to the minimum would lose hold at the ATB outputs. ``clk_ring``
is asynchronous to both. The ring runs from ``ring_out_*`` of one instance to
``ring_in_*`` of the next, and with equal ``clk_ring`` arrival at both pins
the budgets of 4.5 ns out and 4.5 ns in leave 1 ns of the 10 ns period, less
300 ps of uncertainty, for the wire between them. ``scan_clk`` reaches every instance in parallel, and the
chains of different instances are not joined inside the cluster.

4 Resets
========

Each reset asserts asynchronously at its port and releases on its own clock
after two flop stages (Kaval-DTE interface, section 3.1). The minimum low
times and the state at the ports while each reset is low are listed below.

========== =============================== =====================================================
Reset      Minimum low time                At the ports while low
========== =============================== =====================================================
rst_core_n 4 clk_atb cycles (8 clk_core)   cmt_valid ignored, held ATB beat still completes
rst_atb_n  4 clk_atb cycles (8 clk_core)   atb_valid and atb_afready at 0, flush ended unanswered
rst_ring_n 4 clk_ring cycles               ring_out_frame at 0, incoming frames ignored
========== =============================== =====================================================

No order of release is required, because each domain recovers from its own
reset alone, and each leaves reset two to three of its own cycles after its
pin rises. A reset of ``clk_core``
or ``clk_atb`` alone empties the packet buffer, and the stream after it
starts with a sync packet. A beat that the ATB master had offered is held
until ``atb_ready`` accepts it and is never withdrawn, and a flush under way
completes after a core reset. A reset of ``clk_ring`` alone returns every
register to its reset value, so the other domains then see ENABLE at 0. After
power-up the ATB side sends nothing until it holds the configuration, and
tracing starts once ENABLE is written over the ring. ``test_mode`` holds
every reset released.

5 Power
=======

5.1 Grid
--------

The block has one supply pair, VDD and VSS. Its grid is listed below from the
cell rails up. The M8 and M9 straps are the block's supply pins in the LEF
abstract and lie at the cluster's grid pitch of 21.6 um, so the cluster's own
M8 and M9 grid over the block can be the block's straps. The block owns no
other shape on M8 or M9.

===== =============== ======== ========= =====================================================
Layer Direction       Width um Pitch um  Place
===== =============== ======== ========= =====================================================
M1    horizontal      0.018    0.27      Cell rails
M2    horizontal      0.018    0.27      Over the M1 rails
M5    vertical        0.12     5.4       Core straps, and 2.16 um over every register file
M6    horizontal      0.288    5.4       Core straps
M7    vertical        0.544    10.8      Core straps, and 4.32 um over the packet buffer
M8    horizontal      2.0      21.6      VDD at y = 9.8 to 11.8 (+21.6 n), VSS 3 um higher
M9    vertical        1.6      21.6      VSS at x = 2.28 to 3.88 (+21.6 n), VDD 2.6 um east
===== =============== ======== ========= =====================================================

The cluster feeds the M9 straps every 21.6 um from y = 10.8 um, where each
VDD feed meets an M8 VDD strap. The last M9 pair ends at x = 92.88 um, so the
east 16.7 um of the die, over the packet buffer, is fed through M8 alone.

5.2 Power figures
-----------------

The power figures are listed below. The full-load power is the sign-off's,
on the bench's full-load run (four operations every ``clk_core`` cycle) at
the typical corner, with the limits' fixed figure for each register file
added. The standard-cell figures are the project's idle-power check, over
2,000-cycle windows of that run and of trace enabled with nothing arriving.

============================================ ======================== =============================================
Figure                                       Value                    Source
============================================ ======================== =============================================
Full load, whole block, TT                   50.06 mW                 Sign-off power, release run 124
Register-file clock pins in it               15.96 mW                 Power breakdown, release run 124
Standard cells, full load, TT                17.41 mW                 Project check idle-power, release run 124
Standard cells, idle, TT                     1.40 mW (8.0%)           Project check idle-power, release run 124
Register files, for IR drop                  2.23 mW each 128x64 (7), Block specification, section 7.4
                                             1.67 mW each 64x64 (2)
Worst static drop, VDD                       1.19%, 8.4 mV            Sign-off ir, release run 124
Worst static drop, VSS                       1.33%, 9.3 mV            Sign-off ir, release run 124
============================================ ======================== =============================================

The register-file clock pins are clocked only at the edges where their
port's enable is high, so the block's power follows the trace load more
closely than before, and idle trace draws less than the full-load figure
suggests. The drop peaks at bank 1's table macro on both rails (47.0,
60.0 um on VDD and 47.0, 59.7 um on VSS). The
power figures scale with the clock. The limit for the static drop is 3%
per rail.

6 Test
======

``test_mode`` at 1 selects ``scan_clk`` at every clock mux and holds the
resets released. With ``scan_en`` at 1 eight chains shift from
``scan_in[7:0]`` to ``scan_out[7:0]`` on the rising edge of ``scan_clk``,
which runs at up to 100 MHz. The chains are listed below.

===== ===== ============================= =============== ================================
Chain Flops Clocks along the chain        Lockup latches  Note
===== ===== ============================= =============== ================================
0     1351  clk_core                      0
1     1351  clk_core                      0
2     1352  clk_core                      0
3     1351  clk_core                      0
4     1351  clk_core                      0
5     1352  clk_core                      0
6     1351  clk_core                      0
7     1352  clk_core, clk_ring, clk_atb   2 (positions    Latches add no shift cycle
                                          985 and 1232)
===== ===== ============================= =============== ================================

The hand-off file ``scan_chains.tsv`` gives every position, with the flop's
instance, cell and functional clock and whether its stored bit is inverted
from ``scan_in`` and towards ``scan_out``. Each flop passes its inverted
output on. The six reset synchroniser flops (two a domain, with asynchronous
set and clear), the clock gates and the register-file contents stay off the
chains. The first stages of the two-flop synchronisers are on the chains but
never at a chain end.

7 Spare cells
=============

The layout carries 68 clusters of spare gates for metal-only fixes, one at
the centre of each free cell of a grid of 13.426 by 13.746 um over the core
(block specification, section 7.5). Each cluster holds two INVx1, a BUFx2,
a NAND2xp5, a NOR2xp33, an AOI21xp5, an OAI21xp5 and an AO22x1 (the mux,
with one inverter on its select), all RVT, with every input on the
cluster's TIELOx1 and every output open. The 544 gates are named
``spare_rROW_cCOLUMN_GATE``, are 1.01% of the placed instances, and stand in
the netlist and the GDS of the hand-off. They hold no flip-flop. A fix
that uses them changes the block's views, which must then be written again.
Release 2.1 used 11 of them for its ring fix. Releases 2.2 and 2.3 hold
that fix in their RTL, so all 544 are free.

8 Known limits
==============

The limits known at hand-off are listed below.

* A cold loop whose loads alternate between distant regions sends long
  records after each sync, and staging overflows on it. The bench measures
  87% of its operations lost (design review, finding 14).
* A heap load with a reload of one stack slot on the same bank sends a long
  record every group, 7 bytes against the 4 the ATB port drains, and loses
  43% of its operations (design review, finding 34).
* The sustained rate of 4 bytes a ``clk_core`` cycle holds only while
  ``atb_ready`` is 1. A funnel that grants the port a share of its cycles
  lowers the rate in proportion (Kaval-DTE interface, section 6.4).
* The register files have typical Liberty views only. Their timing carries a
  10% derate at every corner, so every slack that rests on them is an
  estimate.
* The Liberty views carry no OCV in their delay and clock-tree arcs, while
  their setup and hold arcs include the block's. The cluster's 5% derate must
  therefore apply to the block's cells as to its own.
* The views leave out path exceptions with ``-through`` or ``-to``, and a
  bound set with ``-ignore_clock_latency`` becomes an arc that includes the
  insertion. The held pins (scan pins in ``func``, functional pins in
  ``shift``) therefore read a few hundred ps apart in views and flat timing.

9 Twelve-bank derivative
========================

The twelve-bank derivative, level ``kaval_dte_1g_b12``, is the same block
built with 12 table banks (block specification, section 14), for a core
whose loads and stores come from more distinct PCs than seven banks hold.
Release 3.2 is its current layout: release 3.1's routed layout with the
hold cells taken off its table loops after routing and its clock tree
unchanged. ``make handoff CONFIG=kaval_dte_1g_b12`` builds its views in
``build/kaval_dte_1g_b12/handoff/``, and the figures below come from run
107's layout, which ended SIGNOFF PASS in the same run.

The derivative is a hard block of 130.302 x 182.520 um with the same 541
ports, layers, port budgets, clocks, resets and register map as release
2.2, and the cluster's M9 feed pitch of 21.6 um lands on its six pairs of
straps. Its pins keep release 2.2's plan on the larger edges: the commit
span is centred on the west edge (y 29.196 to 153.324 um, ``rst_core_n``
at 157.644 and ``clk_core`` at 159.660), the ATB pins, ``rst_atb_n`` and
``clk_atb`` keep their offsets from the south-east corner, and the north
pins of the east half keep theirs from the north-east corner (block
specification, section 14.4). The load-store unit and the ring wiring
must therefore be drawn for the derivative's pin table,
``constraints/kaval_dte_1g_b12.pins.tsv``.

The derivative is handed off under the cell name ``kaval_dte_b12``, and
release 2.2 keeps ``kaval_dte``. The derivative's hand-off folder holds
the views below and no other file. The signed-off views under
``kaval_dte`` that they are written from stay in the build, in
``build/kaval_dte_1g_b12/views/`` with the logs of the steps that wrote
them, and the rename comparison, the view comparison and the tables of
this section read them there. Release 2.2's hand-off folder keeps its
files and names.

================================ =================================================
View                             File
================================ =================================================
GDS, top cell and via cells      ``kaval_dte_b12.gds`` (via cells carry the prefix
                                 ``kaval_dte_b12_``)
LEF abstract                     ``kaval_dte_b12.lef``, macro ``kaval_dte_b12``
Liberty, per mode and corner     ``kaval_dte_b12_func_slow.lib`` and the five
                                 others, library and cell ``kaval_dte_b12``
Netlist                          ``kaval_dte_b12.v``, module ``kaval_dte_b12``
SPEF, all corners                ``kaval_dte_b12.spef``, design ``kaval_dte_b12``
SDC per mode                     ``kaval_dte_b12.func.sdc``, ``kaval_dte_b12.shift.sdc``
Scan chain order                 ``kaval_dte_b12.scan_chains.tsv``
================================ =================================================

The SPEF view is the flow's own extraction, the one that the layout
stages and the project's checks read. Against sign-off's extraction of
the same layout it gives every net more capacitance (sign-off's is 0.87
times it, median over all nets), so timing on it reads long paths slower
(7 to 11 ps on the table loops) and short paths faster (about 3 ps on the
short legs into the loop registers, whose hold is +13.7 ps or more at
sign-off). The port table below times this SPEF, so its +12.3 ps of
``cmt_*`` hold at FF is not sign-off's figure, whose worst hold over all
paths on its own parasitics is +12.5 ps. A chip that times the
derivative flat should keep that bias in mind or extract the block
itself.

The renamed views equal the signed-off ones apart from the name: the text
views byte for byte once the name is mapped back, the GDS shape for shape
over the whole hierarchy (``views/rename_compare.txt``). The chain order
names instances below the top and never the cell, so its file is the
flow's ``scan_chains.tsv`` byte for byte under the cell's name. The
router names its generated via cells by shape, and one of them,
``VIA_VIA56_2_2_66_58``, has an M6 enclosure of 0.182 um at seven banks
and 0.152 um at twelve; the prefix keeps both.

``make check-handoff-cells`` reads the hand-offs of both levels in one
run: LEF, netlists, GDS, the six Liberty views, SPEF and SDC. A cell name
that both levels define must have the same content in both. Such names are
the standard cells and via cells of the GDS, and any library cell or
register-file macro of the LEF, the netlists or the Liberty views, whose
cells are paired by mode and corner. The two block cells must differ by
name. Each level's Liberty views must name its own cell in their
``library`` and ``cell`` groups, its SPEF in ``*DESIGN`` and its SDC in
``current_design`` where the SDC sets one, and none of these files may
name the other level's cell. ``make signoff`` runs the check after both
levels, and ``HANDOFF_BUILDS`` points it at other build folders. Its LEF,
netlist and GDS part failed on release 3.0's views, which both named their
top ``kaval_dte``, on the top and on that via cell. On the current views
of both levels it passes:

.. code-block:: text

   CHECK handoff-cells PASS 0 shared cells differ, each level's Liberty, SPEF and SDC name its own cell alone; 2 levels, shared LEF macros 0, modules 0, GDS cells 320, Liberty cells 0, libraries 0

It was run on three altered copies of the views, each with the func slow
Liberty view changed. The first adds release 2.2's ``cell ("kaval_dte")``
group to the derivative's view, with the first ``atb_afready`` delay value
raised from 448.43 to 458.43 ps. The second adds the register file's
``fakeregfile_128x64`` cell group to both levels' views, with the area
raised by 1% in the derivative's. The third adds that group unchanged to
the derivative's view and to release 2.2's. The first two fail and the
third passes:

.. code-block:: text

   FAIL  .../kaval_dte_b12_func_slow.lib names kaval_dte, another level's cell, once
   FAIL  Liberty cell kaval_dte in func_slow differs between .../kaval_dte_1g/handoff/kaval_dte and .../kaval_dte_1g_b12/handoff/kaval_dte_b12
   CHECK handoff-cells FAIL 1 shared cells differ: kaval_dte in func_slow (Liberty); 1 views name another level's cell or share its name; 2 levels, shared LEF macros 0, modules 0, GDS cells 320, Liberty cells 1, libraries 0
   CHECK handoff-cells FAIL 1 shared cells differ: fakeregfile_128x64 in func_slow (Liberty); 2 levels, shared LEF macros 0, modules 0, GDS cells 320, Liberty cells 1, libraries 0
   CHECK handoff-cells PASS 0 shared cells differ, each level's Liberty, SPEF and SDC name its own cell alone; 2 levels, shared LEF macros 0, modules 0, GDS cells 320, Liberty cells 1, libraries 0

``make handoff CONFIG=kaval_dte_1g_b12`` ends with the project check
handoff-folder, which fails if the folder holds a file that is not named
for ``kaval_dte_b12`` or is not one of the 13 views, or lacks one of them.
It failed on a folder left by the earlier hand-off rules and on one stray
file, and passes on the folder of the 13 views:

.. code-block:: text

   CHECK handoff-folder FAIL 26 not named for kaval_dte_b12 (abstract.log, chain_order.log, kaval_dte.func.sdc, ...); 39 files in ..., 13 views expected
   CHECK handoff-folder FAIL 1 not named for kaval_dte_b12 (notes.txt); 14 files in ..., 13 views expected
   CHECK handoff-folder PASS every file is a view named for kaval_dte_b12; 13 files in ..., 13 views expected

The netlist module ``kaval_dte_b12`` is the RTL module of the same name,
``rtl/kaval_dte_b12.sv``: the top ``kaval_dte`` with ``NUM_BANKS`` = 12 set
by parameter, whatever the compile-wide ``KAVAL_DTE_BANKS`` says, so a
chip's RTL holds both clusters in one compile. The chip bench of both
cells (``make check-two-cells``, block specification, section 9) runs
that compile and checks each cell against the reference model at its own
bank count. The seven-bank level's GDS keeps the router's own via-cell names,
which another block routed by the same tool can share with other shapes,
so a chip reading it beside other blocks must compare them.

``make equiv-cell CONFIG=kaval_dte_1g_b12`` proves the hand-off netlist
``kaval_dte_b12.v`` equal, with the equivalence tool, to the module
``kaval_dte_b12`` of ``rtl/kaval_dte_b12.sv``, which instantiates
``kaval_dte`` with ``NUM_BANKS`` = 12 as ``u_dte``. The reference names its
registers below ``u_dte`` and the netlist names them from the top, so the
tool's script pairs the two by taking that prefix off the reference's
inner names (tools/README.rst). The check is one of the derivative's
project checks, so ``make signoff`` fails when it fails. On the current
hand-off it passed in 17 s. It failed in 3 s on a copy of
``rtl/kaval_dte_b12.sv`` with ``NUM_BANKS`` = 11, given as
``EQUIV_CELL_RTL``, where bank 11's table macro has no partner. On a copy
of the netlist with one AND2 of the packer made an OR2, given as
``HANDOFF_DIR``, the tool gave no answer after 8 minutes, which the check
counts as a failure:

.. code-block:: text

   CHECK equiv-cell PASS kaval_dte_b12.v equals module kaval_dte_b12 of rtl/kaval_dte_b12.sv
   CHECK equiv-cell FAIL kaval_dte_b12.v against module kaval_dte_b12 of .../rtl/kaval_dte_b12.sv
   CHECK equiv-cell FAIL kaval_dte_b12.v against module kaval_dte_b12 of rtl/kaval_dte_b12.sv

Every bank's table loop keeps +49.3 ps or more (bank 5) at SS by the project's check on
the flow's extraction, against the block specification's +40 ps target
(section 14.8). The stage after routing changed no clock cell or clock
wire (1,747 cells and 1,751 nets; every clock sink within 0.001 ps of the routed repair's layout at SS, TT and FF).

The derivative's figures for integration are listed below.

================================== ==========================================
Item                               Derivative
================================== ==========================================
``clk_core`` / ``clk_atb`` mean    316.4 / 296.7 ps at SS, 206.3 / 193.1 ps
insertion (flow)                   at FF
Skew, ``clk_core`` (flow)          75.9 ps at SS, 59.4 ps at FF
Setup / hold, sign-off             +54.4 ps at SS / +12.5 ps at FF
Full-load power                    61.52 mW, 30.10 mW of it the limits'
                                   macro figures
Static IR drop                     1.24% on the worse rail, with feeds at the
                                   cluster's pitch
Scan chains                        8 chains of 1,781 to 1,782 flip-flops,
                                   order in ``kaval_dte_b12.scan_chains.tsv``
Spare gates                        688 in 86 clusters on a 9 by 13 grid
GEOMETRY                           0x0100800C
================================== ==========================================

The derivative's port slack and clock insertion are listed below in the
form of sections 2.2 and 3.1, from flat timing of the hand-off netlist and
SPEF with the same constraints, driver, load and OCV. They were written by
``make compare-views integration-figures CONFIG=kaval_dte_1g_b12`` from
the release run's build of commit 420afef (release 3.3), whose final DEF
(``final/kaval_dte.def``) has the MD5 sum
03f896144533cc95c093dd3c46ae130c, and a table holds only for the DEF sum
it names. The budgets are release 2.2's. The Liberty views agree with the
flat slack within 5.5 ps on every functional port and corner.

The port slack of build ``kaval_dte_1g_b12``, final DEF
03f896144533cc95c093dd3c46ae130c, is listed below.

============== ===== ======== =========== ======== ======= ======== =======
Port           Mode  Clock    Max, min ps SS setup SS hold FF setup FF hold
============== ===== ======== =========== ======== ======= ======== =======
cmt_* in       func  clk_core 445, 0      +156.7   +64.6   +309.6   +24.1
atb_ready in   func  clk_atb  1000, 0     +334.0   +92.3   +648.2   +33.5
atb_* out      func  clk_atb  1220, 0     +424.4   +136.8  +587.1   +61.5
ring_in_* in   func  clk_ring 4500, 0     +4241.3  +97.8   +4748.9  +36.7
ring_out_* out func  clk_ring 4500, 0     +4650.0  +181.4  +4938.5  +83.6
scan_in in     shift scan_clk 2500, 0     +6603.7  +91.3   +6905.2  +41.8
scan_out out   shift scan_clk 2500, 0     +6589.5  +227.9  +6898.6  +100.6
============== ===== ======== =========== ======== ======= ======== =======

The clock insertion of build ``kaval_dte_1g_b12``, final DEF
03f896144533cc95c093dd3c46ae130c, is listed below in ps, with the columns
of section 3.1.

======== ====== ======== ===== ====== ======== ========
Clock    Corner Earliest Mean  Latest View min View max
======== ====== ======== ===== ====== ======== ========
clk_core SS     255.2    315.2 371.8  268.9    356.9
clk_core TT     201.4    244.0 292.2  212.2    280.5
clk_core FF     169.5    206.2 249.6  178.5    239.7
clk_atb  SS     248.8    294.4 320.7  262.0    308.3
clk_atb  TT     192.7    228.2 247.8  203.1    238.2
clk_atb  FF     162.8    193.9 210.8  171.5    202.6
clk_ring SS     269.6    296.9 322.6  283.9    310.4
clk_ring TT     210.2    231.0 250.7  221.5    241.1
clk_ring FF     179.8    197.1 214.4  189.4    206.3
scan_clk SS     372.6    437.5 499.3  392.4    478.1
scan_clk TT     295.7    342.6 395.0  311.5    378.2
scan_clk FF     252.2    292.7 339.9  265.6    325.6
======== ====== ======== ===== ====== ======== ========

The order of the clocks by mean insertion in build ``kaval_dte_1g_b12``,
final DEF 03f896144533cc95c093dd3c46ae130c, is listed below.

====== ===================================== ==========================
Corner Mean insertion, earliest first        clk_core less clk_atb (ps)
====== ===================================== ==========================
SS     clk_atb, clk_ring, clk_core, scan_clk +20.8
TT     clk_atb, clk_ring, clk_core, scan_clk +15.8
FF     clk_atb, clk_ring, clk_core, scan_clk +12.3
====== ===================================== ==========================

In the derivative ``clk_core`` reaches its registers later than
``clk_atb``, by 20.8 ps at SS and 12.3 ps at FF. In release 2.3 the order
of the two is the other way round, with ``clk_atb`` 8.2 ps later at SS
and 11.9 ps later at FF (section 3.2). The cluster's own commit and ATB
registers beside a derivative are therefore clocked later than its pins by
the means of this table, not by release 2.3's.

A decoder must read GEOMETRY before it decodes a derivative's stream, since
the stream carries no bank count, and a decoder written for releases 1.0
and 1.1 must not be used on it (Kaval-DTE interface, section 2.2). Loops
over many PCs warm up over more groups after each sync, so on the
derivative a sync interval of at least 0x1000 groups is advised for such
loops (block specification, section 14.6).

