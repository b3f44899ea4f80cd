.. ============================================================================
.. 11_release_1_2.rst
.. Release 1.2 runs
.. ============================================================================

=============================
Runs 22 and 23: release 1.2
=============================

The release candidate of release 1.2 is commit 4e70d52, whose layout is
release 1.1's with the GEOMETRY register added by the functional ECO of
runs 20 and 21. Run 22 is ``make signoff`` in a fresh clone of it with an
empty build folder: release 1.1 rebuilt from rtl/ through the patch in
eco/, the ECO, the GDS and the hand-off views with 8 threads, then the
sign-off command on 8 cores and every project check. Run 23 is ``signoff
run --release`` on the same build.

Run 22
======

The clone rebuilt release 1.1's final DEF with checksum
9b565461b6ec08d8f412356fbea6c22d, equal to run 18's, and then the ECO's
final DEF equal byte for byte to the one that runs 20 and 21 judged. The
GDS geometry is equal in all 355 cells. The record check found every main
figure within its bound of run 21's.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS kaval_dte: 31 passed; not applicable: antenna, rebuilt, levels
   figures: setup_slack_ns=0.10984 hold_slack_ns=0.011759 cell_area_um2=7165
     die_area_um2=16803 synth_cells=43150 wire_length_um=4.146e+05

   CHECK scan-shift PASS 8 chains, 10811 flops (1351 to 1352 a chain),
     2 lockup latches, 0 mismatches in 2048 bits, order file agrees
   CHECK reset-x PASS 0 unknown of 3900 samples
   CHECK geometry-banks PASS builds at 6 to 12 banks each read their own
     count in GEOMETRY
   CHECK hold-share PASS 2.75% of standard-cell area (2775 buffers, 197.2
     of 7165.0 um2), limit 8%
   CHECK clock-tree PASS worst skew 65 ps (clk_core SS), clk_core/clk_atb
     mean insertion SS 304/302, TT 230/232, FF 191/195 ps, worst gap 4 ps
   CHECK idle-power PASS idle 1.345 mW is 8.2% of full load 16.413 mW
   CHECK slvt-share PASS 5.9% SLVT (3038 of 51687 cells), limit 28%
   CHECK utilisation PASS final 59.1%, start 55.0% (target 54%)

``make signoff`` ended with exit status 0 after 30 minutes, with the flow's
threads and the command's cores pinned at 8.

Run 23
======

With signoff/pending empty, the release bars were applied to the build of
run 22.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS kaval_dte: 31 passed; not applicable: antenna, rebuilt, levels

CI
==

``.ci/run`` passed in a fresh clone of the candidate with an empty HOME: 6
steps passed and none failed, in 6 minutes 4 seconds. It runs the bench,
coverage and mutants on the new RTL, the full flow to placement
(``FLOW=full``), the equivalence of the placed netlist, the early sign-off
and the floorplan check with its probe.
