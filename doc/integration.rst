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
these notes come from the layout of release 2.0, run 39 (commit 2df9a29).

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
interface, section 2.1, in the release's patched copy). ``make
eco-handoff`` builds its hand-off in ``build/kaval_dte_1g_frame/handoff/``,
and ``make compare-start`` compares it with release 2.0's. The die, the 541
pins, the LEF abstract, the supply straps and the scan chain order are
release 2.0's, unchanged, and so are the cells and their places. Five masks
differ: M1, V1, M2, V2 and M3. The timing views change at the ring pins
alone, as section 2.3 lists, and every budget is still met by over 4 ns.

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

============== ===== =============== ============ ======== ======= ======== =======
Port           Mode  Clock           Max, min ps  SS setup SS hold FF setup FF hold
============== ===== =============== ============ ======== ======= ======== =======
cmt_* in       func  clk_core        445, 0       +161.1   +82.5   +334.4   +30.9
atb_ready in   func  clk_atb         1000, 0      +319.1   +109.9  +605.1   +41.5
atb_* out      func  clk_atb         1220, 0      +394.6   +122.5  +564.1   +55.2
ring_in_* in   func  clk_ring        4500, 0      +4398.3  +90.5   +4813.3  +35.1
ring_out_* out func  clk_ring        4500, 0      +4866.1  +153.2  +5038.0  +72.1
scan_in in     shift scan_clk        2500, 0      +6789.6  +87.4   +6983.1  +33.9
scan_out out   shift scan_clk        2500, 0      +6743.4  +176.2  +6994.7  +68.3
============== ===== =============== ============ ======== ======= ======== =======

Inside the block a ring input takes about 0.8 ns to its register and a ring
output about 0.3 ns from its register at SS (the 10 ns period less the
4.5 ns budget, the 300 ps uncertainty and the slack), so a direct wire from
one instance's ``ring_out_*`` to the next one's ``ring_in_*`` has most of
the period.

The Liberty views agree with the flat slack above within 4.2 ps on every
functional port at every corner. The views read hold 2 to 3.3 ps low on the
inputs and setup up to 4.2 ps low on the outputs, so both are pessimistic by
that amount and need no correction. In ``func`` the views of the scan pins,
which only the 10 ns bound times, differ from flat timing by up to 324 ps,
and integration need not time them.

2.3 Release 2.1
---------------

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
clk_core SS     224.3    287.9 344.7  236.3    331.5
clk_core TT     177.8    219.8 264.7  187.3    254.5
clk_core FF     151.6    183.5 222.3  159.6    213.7
clk_atb  SS     228.0    292.1 320.2  240.2    307.8
clk_atb  TT     175.2    224.8 246.9  184.7    237.3
clk_atb  FF     146.6    189.8 208.3  154.4    200.2
clk_ring SS     270.9    296.6 322.0  285.4    309.8
clk_ring TT     208.4    228.0 248.6  219.6    239.1
clk_ring FF     176.0    192.3 211.7  185.4    203.6
scan_clk SS     334.2    405.6 469.8  351.9    450.3
scan_clk TT     265.4    313.7 364.6  279.4    349.4
scan_clk FF     224.1    265.5 309.6  236.0    296.7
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
that the block was closed with. Inside the block the two means differ by
4.2 ps at SS and 6.3 ps at FF, so the eight instances can be balanced as
one group on both clocks.

The cluster's own launching and capturing registers for the commit and ATB
ports are clocked later than the block's pins by the mean insertion of the
table above, so that each port budget holds as closed. A cluster register
balanced to the views' maximum clock-tree path would instead launch up to
44 ps late on ``clk_core`` at SS and eat into the commit input budget, and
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

The power figures are listed below. Standard-cell power is at the typical
corner over 2,000-cycle windows of the workload at full load (four
operations every ``clk_core`` cycle) and of trace enabled with nothing
arriving.

============================================ ======================== =============================================
Figure                                       Value                    Source
============================================ ======================== =============================================
Standard cells, full load, TT                16.72 mW                 Project check idle-power, run 39
Standard cells, idle, TT                     1.46 mW (8.7%)           Project check idle-power, run 39
Register files, for IR drop                  2.23 mW each 128x64 (7), Block specification, section 7.4
                                             1.67 mW each 64x64 (2)
Worst static drop, VDD                       2.39%, 16.7 mV           Sign-off ir, run 40
Worst static drop, VSS                       2.77%, 19.4 mV           Sign-off ir, run 40
============================================ ======================== =============================================

Both drops peak at the east packet-buffer macro (104.3, 15.0 um), which
the M8 straps alone feed. The power figures scale with the clock, so the
1 GHz grade draws about 11% more than the 900 MHz grade. The limit for the static drop is 3% per rail.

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
``spare_rROW_cCOLUMN_GATE``, are 0.99% of the placed instances, and stand in
the netlist and the GDS of the hand-off. They hold no flip-flop. A fix
that uses them changes the block's views, which must then be written again.
Release 2.1 uses 11 of them, in clusters r10_c05, r10_c06, r09_c05 and
r09_c06 next to the ring node, and 533 stay free.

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
