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
mode and the scan chain order. ``make handoff`` builds them. Figures in
these notes come from the layout of run 11 (commit 6782039), whose views
were written again at commit 81da693, which changed no layout step. ``make
compare-views integration-figures`` gathers the clock and port tables again
from a build.

2 Pins
======

2.1 Placement
-------------

The pins are listed below by interface as the LEF abstract gives them. The
pin placer set the bits of a bus in no index order, so the LEF is the
reference for each bit's place. Edge pins are 24 nm wide and reach 84 nm into
the die.

================= ============== ==== ====== ===== ===== ==================== =======================
Interface         Port           Bits Dir    Side  Layer Span (um)            Order from S or W
================= ============== ==== ====== ===== ===== ==================== =======================
Commit            cmt_valid      4    input  west  M4    y 76.908 to 77.196   bit 2 first, mixed
Commit            cmt_pc         192  input  west  M4    y 2.028 to 151.308   bit 97 first, mixed
Commit            cmt_addr       192  input  west  M4    y 25.548 to 105.900  bit 187 first, mixed
Commit            cmt_size       12   input  west  M4    y 41.676 to 47.148   bit 11 first, mixed
Commit            cmt_store      4    input  west  M4    y 77.580 to 79.116   bit 3 first, mixed
Commit            cmt_ctx        16   input  west  M4    y 77.676 to 83.244   bit 11 first, mixed
ATB               atb_data       64   output east  M4    y 59.148 to 65.196   bit 10 first, mixed
ATB               atb_bytes      3    output east  M4    y 65.964 to 66.444   bit 0 first, ascending
ATB               atb_id         7    output east  M4    y 67.212 to 68.652   bit 4 first, mixed
ATB               atb_valid      1    output east  M4    y 68.844 to 68.844   single
ATB               atb_ready      1    input  east  M4    y 66.828 to 66.828   single
ATB               atb_afvalid    1    input  east  M4    y 68.748 to 68.748   single
ATB               atb_afready    1    output east  M4    y 69.132 to 69.132   single
Ring              ring_in_data   8    input  north M5    x 94.284 to 95.244   bit 0 first, mixed
Ring              ring_in_frame  1    input  north M5    x 93.516 to 93.516   single
Ring              ring_out_data  8    output north M5    x 95.532 to 96.492   bit 1 first, mixed
Ring              ring_out_frame 1    output north M5    x 94.188 to 94.188   single
Test              scan_clk       1    input  north M5    x 97.836 to 97.836   single
Test              test_mode      1    input  north M5    x 96.108 to 96.108   single
Test              scan_en        1    input  north M5    x 57.612 to 57.612   single
Test              scan_in        8    input  north M5    x 2.028 to 107.148   bit 7 first, descending
Test              scan_out       8    output north M5    x 14.700 to 15.468   bit 7 first, mixed
Clocks, resets    clk_core       1    input  west  M4    y 111.564 to 111.564 single
Clocks, resets    rst_core_n     1    input  west  M4    y 75.468 to 75.468   single
Clocks, resets    clk_atb        1    input  east  M4    y 111.372 to 111.372 single
Clocks, resets    rst_atb_n      1    input  east  M4    y 75.276 to 75.276   single
Clocks, resets    clk_ring       1    input  north M5    x 97.932 to 97.932   single
Clocks, resets    rst_ring_n     1    input  north M5    x 93.900 to 93.900   single
================= ============== ==== ====== ===== ===== ==================== =======================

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
cmt_* in       func  clk_core        445, 0       +183.5   +111.1  +393.4   +47.8
atb_ready in   func  clk_atb         1000, 0      +475.4   +133.1  +807.0   +50.4
atb_* out      func  clk_atb         1220, 0      +656.2   +122.8  +806.5   +55.4
ring_in_* in   func  clk_ring        4500, 0      +4434.0  +86.8   +4838.9  +32.5
ring_out_* out func  clk_ring        4500, 0      +4892.4  +125.8  +5050.5  +59.8
scan_in in     shift scan_clk        2500, 0      +6818.6  +70.1   +7002.0  +39.9
scan_out out   shift scan_clk        2500, 0      +6756.9  +187.7  +7007.5  +76.0
============== ===== =============== ============ ======== ======= ======== =======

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

======== ====== ======== ======= ======= ======== ========
Clock    Corner Earliest Mean    Latest  View min View max
======== ====== ======== ======= ======= ======== ========
clk_core SS     221.4    283.7   340.8   233.2    326.7
clk_core TT     171.9    215.1   267.6   181.1    256.8
clk_core FF     145.1    178.6   228.6   152.9    219.4
clk_atb  SS     223.8    277.2   303.6   235.8    292.0
clk_atb  TT     173.9    213.0   232.6   183.3    223.7
clk_atb  FF     147.6    179.0   194.9   155.4    187.5
clk_ring SS     250.2    276.4   301.4   263.7    290.0
clk_ring TT     192.5    212.1   231.7   202.9    223.0
clk_ring FF     162.3    178.7   196.8   170.9    189.4
scan_clk SS     329.6    396.2   456.9   347.1    437.0
scan_clk TT     258.1    305.0   360.4   271.9    344.9
scan_clk FF     219.9    256.9   309.4   231.7    296.1
======== ====== ======== ======= ======= ======== ========

All figures are in ps. The ``scan_clk`` figures are taken with the case
analysis on ``scan_en`` removed, because the timer passes no edge through a clock gate whose test
enable is held at 1. The earliest sinks of ``clk_core`` and ``clk_atb``
are the register-file clock pins, which lead the registers by design. With
the ``BUFx2_ASAP7_75t_R`` driver of the sign-off constraints the insertion is
about 10 ps longer at SS.

3.2 Balancing the instances
---------------------------

``clk_core`` and ``clk_atb`` come from one PLL with rising edges aligned at
the block's pins, and their crossings inside the block are timed as
synchronous paths. The cluster must therefore deliver both clocks to the pins
of each instance with the same arrival, within the 8 ps hold uncertainty
that the block was closed with. Inside the block the two means differ by
6.5 ps at SS and 0.4 ps at FF, so the eight instances can be balanced as
one group on both clocks.

The cluster's own launching and capturing registers for the commit and ATB
ports are clocked later than the block's pins by the mean insertion of the
table above, so that each port budget holds as closed. A cluster register
balanced to the views' maximum clock-tree path would instead launch up to
43 ps late on ``clk_core`` at SS and eat into the commit input budget, and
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
Standard cells, full load, TT                17.19 mW                 Project check idle-power, run 11
Standard cells, idle, TT                     1.53 mW (8.9%)           Project check idle-power, run 11
Register files, for IR drop                  2.0 mW each 128x64 (7),  Block specification, section 7.4
                                             1.5 mW each 64x64 (2)
Worst static drop, VDD                       2.15%, 15.1 mV           Sign-off ir, run 11
Worst static drop, VSS                       2.49%, 17.5 mV           Sign-off ir, run 11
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
