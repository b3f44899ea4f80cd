.. ============================================================================
.. 04_handoff_views.rst
.. Liberty views against flat timing at the ports
.. ============================================================================

=========================================
Hand-off views against flat timing
=========================================

The Liberty views of modes ``func`` and ``shift`` at SS, TT and FF were
read as a black box in a wrapper of the block's ports, with the same SDC as
the view was written from (the mode's constraints less their driving cells),
and compared with flat timing of the final netlist and SPEF under that SDC.
Each mode and corner ran in a session of its own. The layout is that of
run 10, rebuilt unchanged at commit a9b5f93, and the views and the
comparison script (``make compare-views``) are those of commit 7823532 and
its successor.

Budgets
=======

In flat timing the port budgets count from a register near the mean clock
arrival. The black box has no registers, so its budgets count from its clock
pin. Each view slack below is moved by the latency of the flat reference
register on the side that carries the budget, which is how a cluster sees it
once its own registers are balanced to the block's mean insertion. The
differences are then the model's own.

Result
======

The worst slack of each port path is listed below in ps, view first, then
flat, then the difference.

====== ====== ============== ============== ============== =============== ===============
Mode   Corner Check          cmt_* in       atb_ready in   atb_* out       ring_out_* out
====== ====== ============== ============== ============== =============== ===============
func   SS     setup          171.8 / 171.6  471.3 / 474.8  604.0 / 607.8   4884.6 / 4888.5
func   SS     hold           34.0 / 36.9    85.5 / 88.4    125.1 / 124.9   126.6 / 126.4
func   TT     setup          311.3 / 311.2  687.1 / 687.5  714.5 / 717.0   4985.9 / 4988.4
func   TT     hold           21.7 / 23.9    51.0 / 53.2    78.3 / 78.2     84.1 / 83.9
func   FF     setup          385.9 / 385.9  804.5 / 806.7  779.2 / 781.5   5044.2 / 5046.5
func   FF     hold           9.4 / 11.3     27.4 / 29.3    55.2 / 55.2     59.5 / 59.5
====== ====== ============== ============== ============== =============== ===============

``ring_in_*`` follows ``cmt_*`` within 0.2 ps on setup and reads 2.0 to
3.1 ps low on hold in the view (SS 4374.4 / 4374.2 and 77.4 / 80.5). The
scan pins in ``shift`` are listed below in the same form.

====== ====== =============== ===============
Corner Check  scan_in in      scan_out out
====== ====== =============== ===============
SS     setup  6773.4 / 6773.3 6759.0 / 6762.5
SS     hold   76.7 / 79.2     250.6 / 250.7
TT     setup  6918.1 / 6918.0 6915.6 / 6918.0
TT     hold   48.3 / 50.3     161.2 / 161.2
FF     setup  6993.5 / 6993.5 7004.3 / 7006.4
FF     hold   28.6 / 30.4     107.8 / 107.8
====== ====== =============== ===============

Every budgeted path agrees within 3.9 ps, and no view slack is more than
0.2 ps above the flat one. Input hold reads 1.8 to 3.1 ps low in
the views, and output setup 2.1 to 3.9 ps low. Both come from the model's
tables, which hold one constraint or delay per pin over all its registers
and are read between the characterised slew and load points.

The clock insertion is listed below in ps: the views' minimum and maximum
clock-tree paths against the flat earliest, mean and latest arrival.

======== ====== ========= ========= ========= ========= =========
Clock    Corner View min  View max  Flat min  Flat mean Flat max
======== ====== ========= ========= ========= ========= =========
clk_core SS     261.0     362.1     247.8     303.4     377.4
clk_core FF     167.8     237.7     159.3     193.7     247.6
clk_atb  SS     229.9     321.0     218.2     297.4     334.1
clk_atb  FF     155.0     206.3     147.2     193.6     214.7
clk_ring SS     278.2     305.1     264.1     290.9     317.3
clk_ring FF     181.2     198.0     172.0     188.5     205.9
scan_clk SS     356.6     487.0     338.6     426.4     508.8
scan_clk FF     240.5     325.1     228.4     279.9     339.6
======== ====== ========= ========= ========= ========= =========

The views' clock-tree paths are 8 to 18 ps later than the flat earliest and
8 to 22 ps earlier than the flat latest, because they carry no OCV: the
flat minimum of ``clk_core`` at SS, 247.8 ps, is 260.8 ps without the 0.95
early derate, against 261.0 in the view. The views' delay arcs (clock to
output) carry none either. A first run that took the black box out of the
SDC's derate read the ATB outputs 27 ps optimistic on setup and 21 ps on
hold, which is the 5% on a path of about 540 ps. With the SDC's derate
applied to the black box, as above, they agree. The setup and hold arcs do
include the block's derates, since a cell-delay derate does not reach a
check. The cluster must therefore keep its OCV derate on the block's cells,
and balance its registers to the flat mean, which neither view table gives.

Held pins
=========

The pins that a mode holds still (scan pins in ``func``, functional pins in
``shift``) read 145 to 474 ps apart. Their bounds are ``set_max_delay
-ignore_clock_latency``, which flat timing takes without the capturing
clock's insertion, while the model folds the insertion into the pin's arc.
The gap follows the insertion of the clock at each corner, and all of these
paths keep more than 9 ns of their 10 ns bound in both.

Shift mode
==========

The timer passes no rising edge through a clock gate whose test enable is
held at 1, so a first flat run in ``shift`` found no path from ``scan_in``.
Both sessions of ``shift`` now free ``scan_en``, which reaches only the SE
pins. That also times the gated registers, and the flat ``scan_clk`` mean at
SS is 426.4 ps with them, against 417.8 ps with the gated registers untimed.

Not run
=======

The comparison used the open timer only. The views were not read in a
cluster context with a real clock tree ahead of the pins, so their tables
above an input slew of 0 ps were not checked. The sign-off IR-drop check
and the idle-power check were not run on this layout. The
``write_timing_model`` step warned that it leaves out path exceptions with
``-through`` or ``-to``, which only the held pins carry.

Layout of run 11
================

The comparison was run again, unchanged, on the layout of run 11 (commit
6782039, views written at commit 81da693). Every budgeted path but one
agrees within 3.9 ps, and no view slack is more than 0.2 ps above the flat
one. The worst differences at SS are listed below in ps, view against flat.

============== ====== =============== ===============
Path           Check  View / flat     Difference
============== ====== =============== ===============
cmt_* in       hold   108.8 / 111.1   -2.2
atb_ready in   setup  466.5 / 475.4   -9.0
atb_ready in   hold   124.0 / 133.1   -9.1
atb_* out      setup  653.1 / 656.2   -3.1
ring_out_* out setup  4888.6 / 4892.4 -3.9
scan_out out   setup  6754.1 / 6756.9 -2.9
============== ====== =============== ===============

``atb_ready`` now reads 5 to 9 ps low in the view on both checks, against
3.5 ps on the earlier layout, so the view is pessimistic there. The cause
is traced in the last section. The clock insertion
of the views lies 8 to 20 ps inside the flat earliest and latest at every
corner, as before, and the integration notes give the figures.

Layout of run 17
================

On the layout of run 17 (commit e7bbd19), the pin plan of release 1.1, every
budgeted path agrees within 4.3 ps except ``atb_ready``, which the view reads
9.1 ps low on setup and 11.6 ps low on hold at SS, 6.2 and 6.0 ps at TT, and
4.9 and 5.0 ps at FF.

The cause is the timer, not the model. The views are written by the
place-and-route tool's timer, which by default times the inputs of a gate
that carry one signal as switching together. OpenSTA, which gives the flat
figures and which sign-off uses, times each input alone. On the layout of
run 11 three gates on ``atb_ready``'s worst paths carried one signal on two
inputs, and the writer's delay calculation reported them so (SS):

.. code-block:: text

   _4440_ (OA222x2, clk_atb on B2 and C2)  B2 ^ -> Y ^   Inputs that switch together: delay 3.043
   u_atb_master._0342_ (AO33x2, one net on A1 and B1)   Inputs that switch together: delay 9.34
   u_atb_master._0504_ (AO32x1)                         Inputs that switch together: delay -5.97

The first is the ``clk_atb`` clock mux, which carries the clock on two of
its inputs, so the late capture clock is 3.2 ps later. The second adds 9.8
ps to the data on the setup path, and the third takes 5.7 ps from it on the
hold path. All three make the constraints larger, so setup and hold both
read low, by 8.9 and 9.1 ps. The hand computation from the flat and the
writer's own reports gave the view's table entries exactly (setup 388.16 ps,
hold 124.28 ps at SS). The same effect puts the hold of ``cmt_*``,
``ring_in_*`` and ``scan_in`` 2 to 3.4 ps low.

Three checks confirmed it. Flat timing in the writer's own timer read every
input path of the run 11 views to 0.0 ps at every corner. A view written
once with the writer's joint-input timing turned off read ``atb_ready``
within 0.9 ps of OpenSTA, the rest being the slew that each timer keeps at
the clock mux's output. On the layout of run 17 the writer's own flat
timing of ``atb_ready`` at SS read setup 358.0 ps and hold 90.3 ps with
joint inputs, and 371.2 and 103.1 ps without, on the same clock mux and an
AO33x2 (``u_atb_master._0334_``, 86.6 ps against 77.2 ps). The views are
kept as written: they are pessimistic by that amount and need no
correction, and the integration notes say so.

Single arcs over several endpoints, table interpolation, the OCV derates
and the reference-latency shift of the comparison were ruled out: the model
takes the worst endpoint of each check as flat timing does, both tables
have an index point at 0 ps slew, the derates are applied alike, and a
shift of the reference would move setup and hold in opposite directions.
Moving the comparison's flat session to the writer's timer was tried and
not kept, because that timer captures output paths at the reference
register's early arrival with a reconvergence credit, which put the output
rows 20 to 44 ps apart. Why the gap was 3.5 ps on the layout of run 10 was
not checked. No view was read in a cluster context.
