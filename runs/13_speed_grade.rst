.. ============================================================================
.. 13_speed_grade.rst
.. Runs 30 to 42: the 1 GHz speed grade
.. ============================================================================

======================================
Runs 30 to 42: the 1 GHz speed grade
======================================

Release 2.0 lays out release 1.2's function afresh at ``clk_core`` 1 GHz and
``clk_atb`` 500 MHz on release 1.1's die and pin plan (block specification,
section 11). The worst ``clk_core`` path of release 1.1 had +111.5 ps of
1,111 ps, so the grade needed about 110 ps more from the flow. Every run
below was made at 8 threads on cores pinned for the flow and the command.

First layout at 1 GHz
=====================

Run 30 was the first flow run of release 1.2's RTL with the constraints at
1.0 and 2.0 ns (commit 379f1eb), from synthesis on. Synthesis and repair,
aimed at the new periods, closed the gap without any change of RTL or flow
setting. The flow's final report gave +17.1 ps of ``clk_core`` setup at SS,
and run 31, the sign-off command on that layout, gave +32.9 ps, with the
holder delta at +50.6 ps and the worst path from the delay line into the
return crossbar.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 215 s
   setup_slack_func_SS_ns 0.032947   hold_slack_func_FF_ns 0.012585
   ir_drop_pct 2.780              clock_skew_ns 0.075789

Run 31 failed the faults, whose copies of the project ran out of disk
space, and the record, which had no rows for the new configuration. The
disk was cleared of old build folders, and run 33 planted all seven faults.

Packet-buffer spacing and pin plan
==================================

From run 8 on the router had reported one spacing marker between the two
packet-buffer macros, whose wide M4 obstructions stood 32 nm apart where
72 nm is needed. Run 32 (commit 402c560) stacks the upper macro 80 nm above
the lower one and holds the first ATB pin at its release 1.1 place. Its
route reported no marker, and all 541 pins equal the pin-place table taken
from release 1.1's final DEF. The floorplan check's outline item now holds
the frozen die rather than 54% at the start, since the 1 GHz netlist fills
55.7% of it.

Skew behind one clock gate
==========================

Run 33, the sign-off command on run 32, passed all but the record, but the
project's clock-tree check failed it with 112 ps of ``clk_core`` skew at SS,
against 80 ps.

.. code-block:: text

   CHECK clock-tree FAIL worst skew 112 ps (clk_core SS) ... clk_core skew
     112 ps at SS (g_bank[6].u_engine.u_table_ram.u_macro/rclk to
     g_bank[0].u_engine.previous_entry[17]$_DFF_P_/CLK)

   1   13.11  205.11   93.98 1265.05 ^ g_bank[0].u_engine.u_gate_previous.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The tree builder had put the buffers behind bank 0's previous-entry clock
gate east of the table column, 20 um from their 64 registers, because the
legaliser keeps cells of no region out of the engine regions. Its x1 gate
then drove 13 fF with a 205 ps slew. From run 35 (commit f11b14b) a tree
buffer whose registers all lie in one region joins that region, and the ECO
stage sizes late clock gates again on the routed wires. Skew at SS fell to
74 ps.

Run 34 showed the cost of the macro clock trims at 1 GHz. The ECO stage
trimmed four macro clock pins toward the 30 ps lead, which delayed the
macros' reads, and setup fell from +29.2 to +9.6 ps on bank 5's read into
``newest_entry``. From run 35 a pin is trimmed only as far as it lies more
than 70 ps before the latest register. Run 35 needed no trim and kept
+29.2 ps, and every project check passed on it.

Spare cells and port buffers
============================

Run 36 (commit 98cf933) adds the spare-cell stage: 68 clusters, 544 gates,
1.01% of placed instances. The spare check was first seen to fail on the
placed design before the spare stage and on a copy with one spare input
moved to a functional net.

.. code-block:: text

   CHECK spares FAIL 0 spare gates, 0.00% of 49965 placed instances (0.8 to
     1.5%), 7 cells in the mix, 0 ties; 9 problems, first: 0 spare gates are
     0.00% of 49965 placed instances, outside 0.8 to 1.5%
   CHECK spares FAIL 544 spare gates, ... 1 problem, first:
     spare_r05_c02_nand2/A is on _0001_, driven by
     u_ring_node.ring_out_data\[0\]$_DFF_P_ (SDFHx1_ASAP7_75t_R), not a spare
     tie cell

Variants of the stage on the flow of run 30 (commit 379f1eb) showed how
much the spares disturb repair. Placed as committed they cost
3.9 ps of ``clk_core`` setup in the flow's view, while the same mix in
reverse order, a grid shifted by a quarter pitch, or one spare flip-flop a
cluster left 6.3 to 8.5 ps of the 17.1 ps. The arrangement was fixed before
any timing was seen. The flip-flop variant passed the command's structure,
equivalence, RTL, clock and slack checks but is not kept (block
specification, section 7.5). Its ECO stage found -1.8 ps of hold on the
extracted wires and, now repairing under the 4 ps margin, left +5.1 ps.
Run 37, the sign-off command on it, failed one item.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 175 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The placer's own repair had put a buffer on ``rst_core_n`` before the port
buffering, which then skipped the port, and repair behind the tree took that
buffer out. From run 39 (commit 2df9a29) the buffer on every port's net is
held through repair (409 buffers). Run 38 held only the port buffering's own
cells, by name, and lost ``rst_core_n``'s again.

Run 39 and its sign-off
=======================

Run 39 (commit 2df9a29) is the release layout. The flow's final report
gives +32.8 ps of ``clk_core`` setup at SS and +4.4 ps of hold, the router
reports no marker, and 409 port buffers are held. Run 40, the sign-off
command on it with ``--record``, ended SIGNOFF PASS and wrote the
kaval_dte_1g rows of runs/signoff.csv, and every project check passed on
the same build.

.. code-block:: text

   SIGNOFF PASS kaval_dte_1g: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, record
   ir drop/VSS pass 2.7739 % (at most 3), 19.4 mV at u_buffer_ram.u_high
   CHECK clock-tree PASS worst skew 72 ps (clk_core SS), clk_core/clk_atb
     mean insertion SS 301/306, TT 228/234, FF 190/196 ps, worst gap 7 ps (FF)
   CHECK spares PASS 544 spare gates, 0.99% of 55021 placed instances

The worst ``clk_core`` paths of run 40 at SS are listed below.

================================================ ====================================== ========
Start                                            End                                    Slack ps
================================================ ====================================== ========
``u_filter_index.interval_count[0]``             ``u_filter_index.interval_due``        +48.5
``u_delay_line.g_stage[2].g_holder.holder_q[3]`` ``u_holder_delta.record_q[29]``        +49.9
``g_bank[0]`` table macro                        ``g_bank[0].u_engine.newest_entry[1]`` +55.2
================================================ ====================================== ========

Before and after
================

The release layout is compared with release 1.2's (run 25, judged at
900 MHz) below.

==================================== ================== ==================
Figure                               Release 1.2, 900   Release 2.0, 1 GHz
==================================== ================== ==================
Setup slack, func SS                 +109.8 ps          +48.5 ps
Hold slack, FF                       +11.8 ps           +12.2 ps
Skew, worst domain and corner        65 ps              72 ps
Mean insertion clk_core / clk_atb    304 / 302 ps       301 / 306 ps
Hold buffers                         2.75%              3.67%
SLVT share                           5.9%               4.2%
IR drop VDD / VSS                    2.15% / 2.49%      2.39% / 2.77%
Total power (sign-off workload)      71.3 mW            79.3 mW
Idle share of full load              8.2%               8.7%
Placed instances                     51,687             55,021
Standard-cell area                   7,165 um2          7,404 um2
Synthesised cells                    43,150             45,112
Router markers                       1                  0
Spare gates                          0                  544
==================================== ================== ==================

Release runs
============

Run 41 was ``make signoff`` in a fresh clone of commit 6ce6ae5 with an
empty build folder, with the flow's threads and the command's cores pinned
at 8 (``taskset -c 0-7``, ``SIGNOFF_JOBS=8``). It exited 0 after 30 minutes.
Its final DEF has the checksum 89922f406b4c11ef46097da6eb52cc81, equal to
run 39's, and the record check found every figure equal to run 40's rows.
Its GDS differs from run 39's only in the time stamps of the library and
structure records, compared record by record.

.. code-block:: text

   SIGNOFF PASS kaval_dte_1g: 30 passed; not applicable: frozen, antenna,
     rebuilt, levels
   PASS  record       26 of 26 items passed, 0 s
   PASS  faults       7 of 7 items passed, 81 s
   signoff: exit 0

Every project check passed on it, with the figures of run 39. Run 42
applied the release bars to the same build.

.. code-block:: text

   SIGNOFF PASS kaval_dte_1g: 30 passed; not applicable: frozen, antenna,
     rebuilt, levels

signoff/pending is empty, so nothing stood open under the release bars.

CI (``.ci/run`` in a fresh clone of 6ce6ae5 with an empty HOME, on 7
cores beside the release run) passed its 6 steps in 5 minutes 58 seconds.

Not checked
===========

Macro timing rests on typical-only register-file views, so every slack
through a register file is an estimate. The DRC deck ran on 36 of the die's
176 windows, as the command draws them. The global-route logs of runs 30 to
38 were not kept, so their overflow is not given. The shift hold that the
flow's own view reports differs from the shift constraints' (design review,
finding 70), and only the sign-off command's figure is the hold result. No
metal-only ECO with the spare cells was tried, and the spare flip-flop trial
was judged by the command's structure, equivalence, RTL, clock and slack
checks only.
