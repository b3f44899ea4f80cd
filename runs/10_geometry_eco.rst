.. ============================================================================
.. 10_geometry_eco.rst
.. Functional ECO of the GEOMETRY register
.. ============================================================================

==============================================
Runs 20 and 21: the GEOMETRY register by ECO
==============================================

Release 1.2 adds the read-only GEOMETRY register at ring address 0x09 to the
layout of release 1.1 by a functional ECO (block specification, section 10).
The start was rebuilt from rtl/ through the patch in eco/. Its final DEF
equalled release 1.1's (run 18) byte for byte, checksum
9b565461b6ec08d8f412356fbea6c22d. Run 20 is the whole sign-off of the ECO's
layout, and run 21 the same build with the bench and model of the decoder
rules, run with ``--record``.

Change
======

The register comparison of the start's netlist with the new one named five
compare points, the data inputs of ``u_ring_node.data_shift`` bits 0, 1, 2,
15 and 24, which are the bits that are 1 in 0x01008007. The list was whole,
with no point undecided and all 11,005 registers paired by name. Synthesis
of the new RTL differs from release 1.1's across the design, but every other
register's next state was proved equal.

.. code-block:: text

   NOT-EQUIVALENT (mode strict)
     golden: kaval_dte with 93 outputs, 11005 stores, 1310 box inputs
     candidate: kaval_dte with 93 outputs, 11005 stores, 1310 box inputs
   eco_diff: 5 compare points differ

   eco: 57 cells added from the patch
   eco: 25 cells swept
   [WARNING DPL-9537] On the routed layout 17 cell(s) moved over 12 rows,
     eco_12 by 21.5 um, since no place was free nearer.
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0033] No hold violations found.
   eco: 0 repair buffers
   eco: 121 nets rerouted
   eco: 0 antenna violations

The cones copied 57 gates from the new netlist (12 OAI22, 9 inverters, 7
NAND2 and smaller gates), with 36 register outputs and the seven
``ring_in_data[6:0]`` ports as their leaves. The 25 gates of the old
read-value cones that nothing loaded any more were swept. The copied gates
are sized for synthesis's wires, and repair resized four of them for slew
on the routed nets. The routed new paths meet hold, so no buffer was added.
The stage names the 121 nets it rerouted, and sign-off counts 172, since
the router also moved neighbouring wires. The router's one marker is the
standing one between the packet-buffer macros, also in release 1.1.

The first trial repaired hold over the whole design on estimated wires,
before the new nets were routed. It resized 21 start cells and inserted 847
buffers, and the stage stopped on its own guard against changed start
cells. Repair now runs after the new nets are routed and extracted, with
every start cell held untouched and only ends that miss hold padded. A
second trial left slew misses on the new nets (17 pins up to 433 ps against
320 ps), since only hold was repaired, and slew repair was added. Two runs of
the stage at different core counts gave the same final DEF.

.. image:: 10_geometry_eco.png
   :width: 600

The picture shows the north of the die around the ring node, x 15 to 90 um
and y 118 to 152 um, with the 57 new cells marked. The tall blocks are
register files.

Figures
=======

The figures of the start and of the ECO's layout are listed below. The start
is run 18, release 1.1.

============================================ ================== ==================
Figure                                       Start (run 18)     ECO (run 20)
============================================ ================== ==================
Setup, func SS                               +111.5 ps          +109.8 ps
Hold, func and shift FF                      +11.8 ps           +11.8 ps
Skew, worst (clk_core SS)                    65 ps              65 ps
Mean insertion clk_core / clk_atb, SS        304 / 302 ps       304 / 302 ps
Hold buffers, share of cell area             2.75%              2.75%
Idle power share                             8.2%               8.2%
SLVT share                                   5.9%               5.9%
Static IR drop VDD / VSS                     2.15% / 2.49%      2.15% / 2.49%
Cell area                                    7,163.1 um2        7,165.0 um2
Placed instances                             51,664             51,687
Wire length                                  413,127 um         414,597 um
Utilisation, final                           59.1%              59.1%
============================================ ================== ==================

The worst paths of the ring node in both layouts are listed below, from
OpenSTA on the final netlist and SPEF in mode ``func`` without derates
(``make compare-start``). Slack is in ps.

======================== ======= ======== ======== ==================================================
Paths                    Corner  Start    ECO      Worst path in the ECO
======================== ======= ======== ======== ==================================================
From ``ring_in_*``       SS      +4386.4  +4025.8  ``ring_in_data[0]`` to ``data_shift[2]``
Into the ring node       SS      +829.9   +829.0   ``u_core_config.request`` to its synchroniser
Out of the ring node     SS      +809.3   +808.3   ``held[49]`` to ``u_core_config.config_value[49]``
To ``ring_out_*``        SS      +4871.8  +4871.6  ``u_ring_reset.reset_n`` to ``ring_out_frame``
From ``ring_in_*``       FF hold +22.6    +23.7    ``ring_in_data[6]`` to ``register_address[6]``
Into the ring node       FF hold +19.2    +19.3    ``held[39]`` to ``held[0]`` (scan input)
To ``ring_out_*``        FF hold +68.1    +68.1    ``ring_out_data[3]``
======================== ======= ======== ======== ==================================================

The path from the ring inputs into the shift register lost 360 ps of its
4.4 ns, because the copied read-value gates are small and stand up to 21 um
from their registers. The other paths moved by about 1 ps.

Hand-off
========

The LEF abstract is equal in its 543 pins, its size and its obstructions,
and the chain order file is equal line for line. In the Liberty views the
setup constraint of the ring inputs grows by up to 407 ps at SS, 256 ps at
TT and 167 ps at FF, the ``clk_ring`` minimum period arc by 65 ps at SS,
``ring_in_frame`` by up to 7.6 ps and ``ring_out_data[7]`` by up to 2.4 ps.
Neighbouring routes move the setup of ``scan_in[2]`` to ``scan_in[5]`` by up
to 2.2 ps and the capacitance of six ``scan_out`` pins by under 0.01 fF. No
other pin moves by 0.5 ps or more.

Sign-off
========

Run 20 judged the ECO's layout with the [frozen] table and its goals.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       7 of 7 items passed
   SIGNOFF PASS kaval_dte: 31 passed; not applicable: antenna, rebuilt, levels
   figures: cells_added=57 cells_removed=25 cells_moved=0 cells_resized=0
     nets_rerouted=172 setup_slack_ns=0.109842 hold_slack_ns=0.011759

   CHECK scan-shift PASS 8 chains, 10811 flops (1351 to 1352 a chain),
     2 lockup latches, 0 mismatches in 2048 bits, order file agrees
   CHECK reset-x PASS 0 unknown of 3900 samples
   CHECK hold-share PASS 2.75% of standard-cell area (2775 buffers, 197.2
     of 7165.0 um2), limit 8%
   CHECK clock-tree PASS worst skew 65 ps (clk_core SS), clk_core/clk_atb
     mean insertion SS 304/302, TT 230/232, FF 191/195 ps, worst gap 4 ps
   CHECK idle-power PASS idle 1.345 mW is 8.2% of full load 16.413 mW
   CHECK slvt-share PASS 5.9% SLVT (3038 of 51687 cells), limit 28%
   CHECK utilisation PASS final 59.1%, start 55.0% (target 54%)

The first run of the project's checks on this build failed utilisation,
with a start of 59.1%: the Makefile's name for the start's final DEF had
taken over the variable that the check reads for its starting placement.
The Makefile's variable was renamed and the check passed. The bank-count
check (``make check-geometry-banks``) passed on builds at 6 to 12 banks.
Run 21 ran the whole sign-off again on the same build, with the bench and
model of the decoder rules (interface specification, section 2.2), and
recorded its figures in runs/signoff.csv. It ended SIGNOFF PASS with 30
checks passed, the record check being not applicable while recording. Its
bench figures differ from run 18's in two workload rates (2.857 to 2.854 and
3.975 to 3.974 bytes a group), because the GEOMETRY read at the start of
each run shifts the bench's random sequence.

Not done: setup repair of the copied gates, which would win back part of the
360 ps on the ring inputs, since 4.0 ns of slack remain.
