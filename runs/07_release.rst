.. ============================================================================
.. 07_release.rst
.. Release 1.0 runs
.. ============================================================================

=============================
Runs 12 to 15: release
=============================

The first release candidate was commit 0dea967. Run 12 is ``make signoff`` in a
fresh clone of it with an empty build folder: every stage rebuilt to GDS and
the hand-off views with 8 threads, then the sign-off command on 8 cores and
every project check. Run 13 is ``signoff run --release`` on the same build.

Run 12
======

The clone rebuilt the layout of run 11 exactly: its final DEF is equal byte
for byte to the one that run 11 judged, and the record check found every
main figure within 2% of run 11's.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS kaval_dte: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   figures: setup_slack_ns=0.032766 hold_slack_ns=0.012136
     cell_area_um2=7275.8 die_area_um2=16803 synth_cells=43399

   CHECK scan-shift PASS 8 chains, 10811 flops (1351 to 1352 a chain),
     2 lockup latches, 0 mismatches in 2048 bits, order file agrees
   CHECK reset-x PASS 0 unknown of 3900 samples
   CHECK hold-share PASS 3.38% of standard-cell area (3474 buffers, 246.0
     of 7275.8 um2), limit 8%: macro inputs 0.57% (567), ports 0.92% (781),
     core/ATB crossings 0.01% (13), shift paths 0.38% (471), clk_ring
     crossings 0.22% (210), within a domain 1.27% (1432)
   CHECK clock-tree PASS worst skew 66 ps (clk_core SS), clk_core/clk_atb
     mean insertion SS 297/291, TT 224/222, FF 185/186 ps, worst gap 6 ps
   CHECK idle-power PASS idle 1.533 mW is 8.9% of full load 17.185 mW
     (standard cells, typical corner), limit 15%
   CHECK slvt-share PASS 5.9% SLVT (3112 of 52742 cells), limit 28%
   CHECK utilisation PASS final 59.8%, start 55.0% (target 54%)

``make signoff`` ended with exit status 0 after 34 minutes, with the flow's
threads and the command's cores pinned at 8.
The hold-buffer share is 3.38% of standard-cell area, split by source as
above, and idle standard-cell power is 8.9% of full load.

Run 13
======

With signoff/pending empty, the release bars were applied to the build of
run 12.

.. code-block:: text

   PASS  record       26 of 26 items passed
   SIGNOFF PASS kaval_dte: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

Runs 14 and 15
==============

After run 13 the hand-off SDC was changed to name, for each port budget,
the reference register that the constraints pick on the final layout, so
that it reads without the sign-off environment. Flow comments were mended,
and the GDS step now writes the commit of the build. These are flow
changes, so the release runs were repeated on the new candidate, commit
6b64d47, in a fresh clone with an empty build folder and the same pinned
threads and cores.

.. code-block:: text

   run 14, make signoff
   SIGNOFF PASS kaval_dte: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   CHECK scan-shift PASS ...   CHECK reset-x PASS ...
   CHECK hold-share PASS 3.38% ...   CHECK clock-tree PASS worst skew 66 ps ...
   CHECK idle-power PASS idle 1.533 mW is 8.9% of full load 17.185 mW ...
   CHECK slvt-share PASS 5.9% ...   CHECK utilisation PASS final 59.8% ...
   exit status 0 after 36 minutes

   run 15, signoff run --release
   SIGNOFF PASS kaval_dte: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

The final DEF of run 14 is equal byte for byte to that of run 11, and the
hand-off SDCs name the clock pins of
``u_delay_line.g_stage[3].slot_q[528]`` (``clk_core``),
``u_atb_master.atb_data[60]`` (``clk_atb``), ``u_ring_node.lost_ops[15]``
(``clk_ring``) and ``u_delay_line.g_stage[3].slot_q[533]`` (``scan_clk``).

Not run or not judged
=====================

The antenna check is not applicable on this kit, and no hand-off view is
listed for the rebuilt check, so the committed files hold no view to compare.
The DRC deck ran on 36 of the die's 176 windows, as the command draws them.
Macro timing rests on typical-only register-file views with a 10% derate.
The comparison of the Liberty views with flat timing (runs/04_handoff_views.rst) was
made on the build of run 11, which is equal to this one, and not again here.
