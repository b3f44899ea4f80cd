.. ============================================================================
.. 09_release_1_1.rst
.. Release 1.1 runs
.. ============================================================================

=============================
Runs 18 and 19: release 1.1
=============================

The release candidate of release 1.1 is commit e955bcc, whose flow is that
of run 17 with the pin plan. Run 18 is ``make signoff`` in a fresh clone of
it with an empty build folder: every stage rebuilt to GDS and the hand-off
views with 8 threads, then the sign-off command on 8 cores and every project
check. Run 19 is ``signoff run --release`` on the same build.

Run 18
======

The clone rebuilt the layout of run 17 exactly. Its final DEF is equal byte
for byte to the one that run 17 judged, and its GDS differs only in the
dates that the stream format carries, with equal geometry in every one of
its 355 cells. The record check found every main figure within its bound of
run 17's.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS kaval_dte: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
   figures: setup_slack_ns=0.11148 hold_slack_ns=0.011756
     cell_area_um2=7163.1 die_area_um2=16803 synth_cells=43399

   CHECK scan-shift PASS 8 chains, 10811 flops (1351 to 1352 a chain),
     2 lockup latches, 0 mismatches in 2048 bits, order file agrees
   CHECK reset-x PASS 0 unknown of 3900 samples
   CHECK hold-share PASS 2.75% of standard-cell area (2775 buffers, 197.2
     of 7163.1 um2), limit 8%: macro inputs 0.48% (470), ports 0.96% (845),
     core/ATB crossings 0.00% (3), shift paths 0.16% (182), clk_ring
     crossings 0.20% (183), within a domain 0.96% (1092)
   CHECK clock-tree PASS worst skew 65 ps (clk_core SS), clk_core/clk_atb
     mean insertion SS 304/302, TT 230/232, FF 191/195 ps, worst gap 4 ps
   CHECK idle-power PASS idle 1.345 mW is 8.2% of full load 16.451 mW
     (standard cells, typical corner), limit 15%
   CHECK slvt-share PASS 5.9% SLVT (3035 of 51655 cells), limit 28%
   CHECK utilisation PASS final 59.1%, start 55.0% (target 54%)

``make signoff`` ended with exit status 0 after 30 minutes, with the flow's
threads and the command's cores pinned at 8.

Run 19
======

With signoff/pending empty, the release bars were applied to the build of
run 18.

.. code-block:: text

   PASS  record       26 of 26 items passed
   SIGNOFF PASS kaval_dte: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults

Release 1.1 is signed off at commit e955bcc. The commits after it change
documents only. As in every run, macro timing rests on typical-only
register-file views, and the DRC deck ran on 36 of the die's 176 windows.
