.. ============================================================================
.. 15_power.rst
.. Runs 49 to 54: register-file clock gating
.. ============================================================================

=========================================
Runs 49 to 54: register-file clock gating
=========================================

Release 2.2 gates the clock of each register-file port by that port's
enable (block specification, section 13), to bring full-load power under
55 mW with release 2.1's function and bench. Every run below was made at 8
threads on cores pinned for the flow and the command.

Power of release 2.1
====================

The power breakdown script splits the sign-off's power outputs by class
and clock domain. On release 2.1's sign-off (run 46,
``runs/15_power_2_1.txt``) it gives 79.30 mW, of which 45.68 mW is the
register files' clock pins: 1.345 pJ an edge on each of the 18 pins, every
edge of the clock, while the ports' enables are high in 10 to 47% of their
cycles. The register files' data pins and leakage take 1.30 mW, the
limits' macro figures 18.95 mW, and the standard cells 13.37 mW. The
breakdown adds up to the report's power_mw within 0.1%, which the script
checks.

The gates in the clock tree
===========================

The RTL gives each port an ``ICGx1`` gate in its wrapper, with the port's
enable and ``scan_en``. The tree stage takes each gate's clock pin off the
tree builder, puts the macro buffer between gate and pin, and taps the tree
for the gate with the gate's delay counted. In the first tree the gates
stayed ``ICGx1`` RVT in their engines' regions, and the legaliser held
bank 0's read gate 20 um from its buffer:

.. code-block:: text

   GATE g_bank\[0\]...u_read_gate.u_icg  ICGx1_ASAP7_75t_R  clk 185.8 gclk 251.6  gate 65.8
   GATE g_bank\[3\]...u_read_gate.u_icg  ICGx1_ASAP7_75t_R  clk 206.8 gclk 247.7  gate 41.0
   GATE u_buffer_ram.u_low_read_gate...  ICGx1_ASAP7_75t_R  clk 235.4 gclk 270.1  gate 34.7

Gate delays of 32 to 68 ps at SS left six pins 10 to 24 ps later than
their aim of 30 ps ahead of the register mean, since no tree net near them
was early enough. A trial of five masters on three gates gave 18 to 21 ps
for ``ICGx2`` SLVT beside the buffer, so the stage now takes each gate out
of its region and swaps it to that master. The tree then put every pin
within -6 to +9 ps of its aim, and the ``clk_core`` macro pins lead their
register mean by 27.3 ps at SS, against 26.9 ps in release 2.0. After
routing the leads run from 20.6 to 41.5 ps (``make route`` log), and the
final clock report gives 30.3 ps on average.

Runs 49 to 51
=============

Run 49 is the flow's final report of the first complete layout. Run 50
signed it off and failed on one open net, ``clknet_leaf_8__3952_``, in
routing, LVS and parasitics:

.. code-block:: text

   fail opens: 1 of 55355 signal nets open: clknet_leaf_8__3952_
     (clkbuf_leaf_29__3952_/A on M1 at 51.813 21.195 um does not reach clkbuf_leaf_28__3952_/A)

The routed-wire round measures a trim's delay with one trial trim ahead of a
macro's gate. Inserting it took the routed wires off the tree net it landed
on, and since no trim stayed (two pins led their aim by under 1 ps) the
round did not reroute. A trial now always brings the reroute. Run 51
signed off the rebuilt layout with every check passing but the record,
which still held release 2.0's figures (power_mw 79.299). Run 52 judged
the same build with ``--record``, wrote the new figures to
``runs/signoff.csv`` and ended SIGNOFF PASS with 29 checks passed (frozen,
antenna, rebuilt, levels and the record not applicable).

Timing and clocks
=================

The figures below compare release 2.1 (runs 45 and 46, and the project's
checks on that build) with the gated layout (runs 51 and 52).

=============================================== ================= =================
Figure                                          Release 2.1       Release 2.2
=============================================== ================= =================
Setup, func, SS                                 +48.5 ps          +38.7 ps
Hold, FF                                        +12.2 ps          +6.9 ps
Table loop, worst macro read path, SS           +44.6 ps (bank 0) +57.6 ps (bank 1)
Into the 18 port gates, SS setup / FF hold      n/a               +271.0 / +151.5 ps
Skew, worst domain (project check)              72 ps             71 ps
Mean insertion clk_core / clk_atb, SS           301 / 306 ps      302 / 316 ps
Worst insertion gap, clk_core to clk_atb        7 ps              13 ps
Hold buffers, share of cell area                3.67%             3.19%
Worst static drop, VDD / VSS                    2.39% / 2.77%     1.30% / 1.33%
=============================================== ================= =================

The table loop rows come from ``make budget-paths`` (OpenSTA on the final
netlist and SPEF, 5% OCV), run on both layouts with the same script. The
worst path into the port gates starts at the packet buffer's write pointer
and ends at the high half's read gate, whose enable is combinational in
``clk_atb`` (design review, finding 84). The sign-off electrical check
passes at every corner in both modes, with 0 pins over the slew and
capacitance limits. The static drop falls with the register files' Liberty
power.

Power
=====

Power by class on the full-load run (``+test=workload``, typical corner)
is listed below, from the power breakdown of runs 46 and 51.

================================= ============ ============
Class                             Run 46, mW   Run 51, mW
================================= ============ ============
Register-file clock pins          45.682       15.959
Register-file data pins           1.296        1.300
Macro figures of the limits       18.950       18.950
Clock-tree cells and clock gates  4.410        4.509
Flip-flops and latches            6.568        6.561
Other logic                       2.339        2.514
Standard-cell leakage             0.053        0.061
Total (power_mw)                  79.299       49.854
================================= ============ ============

The 18 macro clock pins now toggle at 34 to 47% of ``clk_core``'s edges
(tables), 10% (buffer writes) and 20% of ``clk_atb``'s (buffer reads), as
the sign-off's simulated activity gives them. The 18 gates, 7 more macro
buffers and the trims add 0.10 mW to the clock class. Flip-flop clock power
is unchanged: the register groups were already behind gates. The clock
tree was not cut further. Its buffers are SLVT for insertion, and a swap to
slower ones saves leakage alone (under 0.1 mW), while smaller ones would
move insertion and skew, which lie 9 ps under the skew target and 27 ps
inside the insertion match. The macro figures of the limits, 38% of the
total, are fixed.

Checks seen to fail
===================

Each rule that this release adds was seen to fail once on a bad input.

==================================================== ================================================
Bad input                                            Result
==================================================== ================================================
instances.tsv without its leakage column             ``power-breakdown: error: ... has no column
                                                     leakage_w``
activity line without its closing brace              ``... line 13424 is not an activity: ...``
instances.tsv value ``2.3e-7x``                      ``... line 200000 cannot be read: ...``
Activity without ``u_buffer_ram.u_low.rclk``         ``macro u_buffer_ram.u_low has no activity on
                                                     clock pin rclk``
report.json power_mw set to 80.0                     ``the breakdown gives power_mw = 79.2989 and the
                                                     report 80.0000, more than 0.1% apart``
report.json without leakage_power_mw                 ``... has no figure leakage_power_mw``
Release 2.1's outputs with ``--gated-share 0.9``     ``clock pin rclk of g_bank[0]...u_macro takes
                                                     100.0% of the edges of clk_core, over the 90%
                                                     bound: its gate is missing or held open``
Table write gate a cycle late (fault)                ``bench:run/test=table`` and eight other runs fail
High buffer half's read gate shut (fault)            ``bench:run/test=workload`` and ten other runs fail
==================================================== ================================================

Release runs
============

Run 53 is one ``make signoff`` in a fresh clone of commit 594ffcf, with an
empty build folder and HOME. It rebuilt run 51's final DEF byte for byte
(md5 df88122e8253560425392a751d3f648d) and exited 0 in 35 minutes 44
seconds:

.. code-block:: text

   SIGNOFF PASS kaval_dte_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   CHECK clock-tree PASS worst skew 71 ps (clk_core SS), ... macro pin lead 21 to 42 ps at SS, slew 39/227 ps
   CHECK idle-power PASS idle 1.320 mW is 7.7% of full load 17.168 mW (standard cells, typical corner)
   total                                49.854  100.00
   signoff: exit 0

Every figure of the command and the nine project checks equals run 51's
and the README's. Run 54 applied the release bars to that build:

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS kaval_dte_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

CI (``.ci/run`` in a fresh clone with an empty HOME) passed its 6 steps in
6 minutes 39 seconds at commit 1228b6f.

Not checked
===========

No assertion in the register-file wrappers ties a macro clock edge to its
enable. A single gate held open changes only power, by 1.3 to 2.7 mW, and
is caught by the power breakdown's 90% bound, not by the bench or the
equivalence check. The register files' views stay typical-only, so the
table loop and every path through the macros are estimates.
