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
mode and the scan chain order. The release's hand-off is release 1.2's,
which ``make eco-handoff`` builds in ``build/kaval_dte_geometry/handoff/``
from the ECO's layout. ``make handoff`` builds release 1.1's views from the
frozen design in ``build/kaval_dte/handoff/``. Figures in these notes come
from the layout of release 1.2, run 20: release 1.1's layout (run 18) with
the GEOMETRY register added by a functional ECO. Release 1.2.1 rebuilds
both layouts byte for byte. ``make eco-integration-figures`` gathers the
pin, clock and port tables again from the ECO's build.

Release 1.2 changes no pin, no LEF shape and no chain. A debug host now
reads the bank count, the table's rows and the trace format from GEOMETRY
at ring address 0x09 (Kaval-DTE interface, section 2.2), where release 1.1
read 0. ``make compare-start`` compares the hand-off views with release
1.1's. The LEF pins, size and obstructions and the chain order are equal.
In the Liberty views only the ring inputs move by more than 3 ps: their
setup constraint grows by up to 0.41 ns at SS (0.17 ns at FF), since the
new read-value cones stand up to 21 um from their registers, which leaves
4.0 ns of the 4.5 ns budget. The ``clk_ring`` minimum period arc grows by
65 ps at SS, the ``ring_in_frame`` and ``ring_out_data[7]`` arcs by up to
8 ps, and neighbouring routes move the setup of ``scan_in[2]`` to
``scan_in[5]`` by up to 2.2 ps.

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
cmt_* in       func  clk_core        445, 0       +199.2   +93.0   +414.3   +33.0
atb_ready in   func  clk_atb         1000, 0      +369.3   +101.3  +773.2   +32.5
atb_* out      func  clk_atb         1220, 0      +671.7   +125.3  +815.9   +55.7
ring_in_* in   func  clk_ring        4500, 0      +4035.4  +58.0   +4672.3  +22.8
ring_out_* out func  clk_ring        4500, 0      +4871.5  +146.1  +5042.6  +68.1
scan_in in     shift scan_clk        2500, 0      +6783.7  +73.4   +6983.0  +25.5
scan_out out   shift scan_clk        2500, 0      +6820.3  +219.6  +7021.0  +97.7
============== ===== =============== ============ ======== ======= ======== =======

Inside the block a ring input takes about 1.2 ns to its register and a ring
output about 0.3 ns from its register at SS (the 10 ns period less the
4.5 ns budget, the 300 ps uncertainty and the slack), so a direct wire from
one instance's ``ring_out_*`` to the next one's ``ring_in_*`` has most of
the period.

The Liberty views read ``atb_ready`` 9.1 ps low on setup and 11.6 ps low on
hold at SS against the flat slack above, and 5 ps low at FF. The views are
written by the place-and-route tool's timer, which times the inputs of a
gate that carry one signal as switching together. OpenSTA, which gives the
flat figures and which sign-off uses, times each input alone. On
``atb_ready``'s paths the ``clk_atb`` clock mux carries ``clk_atb`` on two
inputs of its OA222 cell, and a gate of the ATB master carries one net on
two inputs of an AO33 cell, so the view's setup and hold constraints are
both larger. Both checks are pessimistic by that amount and need no
correction. The same effect puts the hold of ``cmt_*``, ``ring_in_*`` and
``scan_in`` 2 to 3.4 ps low in the views.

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
clk_core SS     231.8    291.3 345.7  244.0    331.7
clk_core TT     179.3    221.6 268.8  189.0    258.1
clk_core FF     151.7    184.5 227.3  159.8    218.3
clk_atb  SS     239.4    287.5 312.5  252.2    300.1
clk_atb  TT     186.2    222.5 241.4  196.2    231.9
clk_atb  FF     158.4    188.4 204.8  166.8    196.9
clk_ring SS     266.7    292.5 319.0  281.1    307.0
clk_ring TT     205.8    224.6 243.7  216.8    234.5
clk_ring FF     173.7    189.3 205.5  182.9    197.7
scan_clk SS     342.6    410.1 472.2  360.6    451.7
scan_clk TT     266.4    315.1 368.2  280.5    352.4
scan_clk FF     226.3    264.9 312.7  238.4    299.3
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
3.8 ps at SS and 3.9 ps at FF, so the eight instances can be balanced as
one group on both clocks.

The cluster's own launching and capturing registers for the commit and ATB
ports are clocked later than the block's pins by the mean insertion of the
table above, so that each port budget holds as closed. A cluster register
balanced to the views' maximum clock-tree path would instead launch up to
40 ps late on ``clk_core`` at SS and eat into the commit input budget, and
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
Standard cells, full load, TT                16.41 mW                 Project check idle-power, run 20
Standard cells, idle, TT                     1.35 mW (8.2%)           Project check idle-power, run 20
Register files, for IR drop                  2.0 mW each 128x64 (7),  Block specification, section 7.4
                                             1.5 mW each 64x64 (2)
Worst static drop, VDD                       2.15%, 15.1 mV           Sign-off ir, run 20
Worst static drop, VSS                       2.49%, 17.4 mV           Sign-off ir, run 20
============================================ ======================== =============================================

Both drops peak at the east packet-buffer macro (104.3, 15.0 um), which
the M8 straps alone feed. The limit for the static drop is 3% per rail.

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

7 Known limits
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
