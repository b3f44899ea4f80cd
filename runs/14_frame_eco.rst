.. ============================================================================
.. 14_frame_eco.rst
.. Runs 43 to 48: the ring-frame fix as a metal-only ECO
.. ============================================================================

=====================================================
Runs 43 to 48: the ring-frame fix as a metal-only ECO
=====================================================

Release 2.1 drops a ring frame that is already open when the node's port
enables after a reset (Kaval-DTE interface, section 2.1, in the patched
copy), by a metal-only ECO on release 2.0's routed layout (block
specification, section 12). Every run below was made at 8 threads on cores
pinned for the flow and the command.

The change in gates
===================

The register comparison of release 2.0's synthesised netlist with the
patched one names four data pins, which the fix in the byte counter's
unused code predicts:

.. code-block:: text

   eco_diff: 4 compare points differ
   u_ring_node.byte_count[0]$_SDFFE_PP0P_:data
   u_ring_node.byte_count[1]$_SDFFE_PP0P_:data
   u_ring_node.byte_count[2]$_SDFFE_PP0P_:data
   u_ring_node.out_frame$_SDFF_PP0_:data

The cones of the four pins read seven signals. Six cuts of the start cone's
nets give the new functions, and each was mapped onto the spare mix and
checked against the functions over all 128 values of the seven:

.. code-block:: text

   eco_spares: cut 0 of 6 nets maps to 13 gates, 154.4 um from the registers
   eco_spares: cut 5 of 6 nets maps to 11 gates, 135.6 um from the registers
   eco_spares: cut 9 of 6 nets maps to 17 gates, 225.9 um from the registers

Cut 5 was taken: the three old counter data nets, the node's frame-in term,
the strobe behind its hold buffer and the inverted logic reset, mapped onto
4 NAND2, 3 AOI21, 2 OAI21, a NOR2 and an inverter of clusters r10_c05,
r10_c06, r09_c05 and r09_c06. The router joined them on M2 and M3 alone,
with every other net held as special wires:

.. code-block:: text

   spare eco: 11 spare gates used, 21 nets changed
   spare eco: 55874 nets held as special wires
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length on LAYER M2 = 207 um.
   Total wire length on LAYER M3 = 185 um.
   spare eco: 0 antenna violations

Setup and hold at the four reloaded pins, on the extracted wires:

===================================== ========= =========== ==========
Pin                                   SS setup  FF setup    FF hold
===================================== ========= =========== ==========
``byte_count[0]``                     +4,355 ps +4,831 ps   +102.0 ps
``byte_count[1]``                     +4,355 ps +4,831 ps   +101.1 ps
``byte_count[2]``                     +4,223 ps +4,766 ps   +104.7 ps
``out_frame``                         +4,317 ps +4,810 ps   +124.9 ps
===================================== ========= =========== ==========

A trial of the masks, with M1 to M4 listed in the [frozen] layers, showed
which change: M1, V1, M2, V2 and M3 each differ on the 21 nets, and V3 and
M4 do not.

Sign-off of the ECO's configuration
===================================

Run 43 was the first whole run of signoff/kaval_dte_1g_frame.toml, on the
layout above (commit 7ba8f28). It passed 29 checks, among them frozen (20
of 20 items), goals (8 of 8), faults (9 of 9), equiv, rtl, slack, drc and
lvs, and failed two:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 73 s
           fail bench/runs: 23 runs (at most 12)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kaval_dte_1g_frame

The command allows twelve bench runs, and release 2.0 has twelve. The
eleven frame runs now follow eight of release 2.0's runs in the same
simulation, after every domain is reset again (``+then``, ``+then_seed``),
so release 2.0's runs keep their plusargs and checks. Run 44 (commit
518c14f) wrote the configuration's 24 rows to runs/signoff.csv and ended
SIGNOFF PASS with 30 checks passed, the record not applicable since it
wrote them.

The project's checks passed on the ECO's layout, every figure equal to
release 2.0's but the spares:

.. code-block:: text

   CHECK spares PASS 544 spare gates (11 used, 533 free), 0.99% of 55021
     placed instances (0.8 to 1.5%), 7 cells in the mix, 68 ties, farthest
     free place 0.86 pitches away, 612 kept as in the start layout
   CHECK clock-tree PASS worst skew 72 ps (clk_core SS) ...
   CHECK scan-shift PASS 8 chains, 10811 flops ... 0 mismatches in 2048 bits

The equivalence script proved the ECO's final netlist equal to the patched
RTL (``EQUIVALENCE PASS``).

New checks seen to fail
=======================

Each rule that this release adds was seen to fail once on a bad input, in
copies outside the repository:

=============================================== ===============================================
Bad input                                       Result
=============================================== ===============================================
Used spare with one input left on its tie net   ``CHECK spares FAIL ... spare_r05_c02_nand2/B of
                                                a used spare is still on the tie net``
Used spare with its output left open            ``... spare_r05_c02_inv1/Y of a used spare
                                                drives no load``
Used spare with a floating input                ``... of a used spare floats``
Used spare output beside a second driver        ``... shares ... with the driver ...``
Spare moved by one site, start layout given     ``... is at (34.938, 76.410) MX, in the start
                                                layout at (34.884, 76.410) MX``
Spare deleted, start layout given               ``... of the start layout is missing``
Mapping with a NAND2 swapped for a NOR2         ``eco_spares: cut 5: the mapped gates do not
                                                give the new function of ...out_frame...``
Mapping with an inverted assign                 ``eco_spares: the mapping ... assigns an
                                                expression: t9 = ~_01_``
Patch loading a data pin from an undriven net   ``spare eco: new net frame_t0 has no load``
Patch naming an existing net as new             ``spare eco: new net u_ring_node._0454_
                                                already exists in the start``
=============================================== ===============================================

The spare listing on release 2.1's own layout finds 533 free spares and
none of the 11 used, so a later fix starts from the free ones.

Release 2.0 against release 2.1
===============================

The figures of the two layouts are listed below (runs 40 and 44, and the
hand-off comparison).

================================== ===================== =====================
Figure                             Release 2.0           Release 2.1
================================== ===================== =====================
Setup, func, SS                    +48.5 ps              +48.5 ps
Hold, FF                           +12.2 ps              +12.2 ps
``ring_in_*`` setup slack, SS      +4,388.3 ps           +4,212.4 ps
``ring_out_*`` setup slack, SS     +4,866.1 ps           +4,786.1 ps
``ring_in_*`` hold slack, FF       +35.6 ps              +35.7 ps
``ring_in_frame`` setup arc, SS    (release 2.0's)       +282.2 ps
``ring_out_frame`` clock to out,   (release 2.0's)       +90.0 ps
SS
``clk_ring`` minimum period, SS    (release 2.0's)       +176.4 ps
Skew, insertion, gap               72 ps, 301/306, 7 ps  72 ps, 301/306, 7 ps
IR drop VDD / VSS                  2.39% / 2.77%         2.39% / 2.77%
Placed instances, cell area        55,021, 7,404 um2     55,021, 7,404 um2
Spare gates used                   0                     11
LEF pins, size, obstructions       ..                    equal
Scan chain order                   ..                    equal
================================== ===================== =====================

The ring arcs move because two tapped nets carry three more AOI21 inputs,
one of them in cluster r09_c05, 20 um away. The review's finding 73 asks
for taps chosen by drive. The stage does not yet do so, and the README
lists it.

What failed or went unchecked
=============================

* Run 43 failed the bench's run count and the record, as above.
* The first release comparison merged ``ring_out_frame``'s two timing
  groups and printed a table-size mismatch in place of the +90 ps; the
  comparison now keys groups by place and interpolates (finding 73).
* No bench run drives ``test_mode`` around ring traffic, and every reset
  release lies clear of a ``clk_ring`` edge.
* The frame runs continue other runs, so their stimulus is not that of the
  separate runs first written, which also passed.

Release run
===========

Runs 45 and 46 were one ``make signoff`` in a fresh clone of commit c925ad9
with an empty build folder, the flow's threads and the command's cores
pinned at 8. It exited 0 in 60 minutes. Release 2.0's final DEF equalled run
39's byte for byte (89922f406b4c11ef46097da6eb52cc81) and the ECO's equalled
run 44's (3ad6a484615107e43f89c550db3d9f09), with the same patch of spare
steps and the same marked picture.

.. code-block:: text

   SIGNOFF PASS kaval_dte_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       20 of 20 items passed, 165 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       9 of 9 items passed, 212 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS kaval_dte_1g_frame: 31 passed; not applicable: antenna, rebuilt, levels
   EQUIVALENCE PASS
   signoff: exit 0

Every project check passed on both layouts, with the spare check at 0 used
on release 2.0's and 11 used, 533 free on release 2.1's. Runs 47 and 48
applied the release bars (``signoff run --release``) to the same build,
with signoff/pending empty: SIGNOFF PASS on kaval_dte_1g with 30 checks
passed and on kaval_dte_1g_frame with 31. CI (``.ci/run`` in a fresh clone of c925ad9, empty HOME, 7
cores beside the release run) passed 7 of 7 steps in 7 minutes 37 seconds,
the new frame step in 137 seconds.
