.. ============================================================================
.. 17_margin.rst
.. Runs 80 to 105: the derivative's margin and cell name
.. ============================================================================

=================================================
Runs 80 to 105: derivative margin and cell name
=================================================

Release 3.1 rebuilds the twelve-bank derivative's clock tree so that its
table loop keeps its margin, and hands the derivative off under the cell
name ``kaval_dte_b12`` (block specification, section 14.7). The RTL, the
testbench, the models and the limits are release 3.0's, and release 2.2's
final DEF rebuilds byte for byte (df88122e8253560425392a751d3f648d). Runs
80 to 100 are layouts of the derivative, each one change on top of the
commit named in runs.rst, and run 98's layout is the release layout,
signed off in run 101 and built again from the release commit in run 103.

Cause
=====

The sink-group report (``make clock-sink-groups``) on release 3.0's
layout (run 73) gives ``clk_core``'s arrival at SS by sink group with the
path to each group's median sink. Lines of it::

    group                      sinks   mean    min    max  lev  route   low   net
    capture                      292  306.5  303.6  308.9   11  168.1   7.1  37.5
    request crossbar             685  305.8  291.9  321.2   11  172.2   3.9  38.5
    bank 0 newest_entry           64  311.7  310.0  313.1   10  209.7   7.3  48.6
    bank 6 newest_entry           64  347.3  342.6  349.6   10  516.8   1.5 109.6
    bank 10 newest_entry          64  353.5  346.2  356.4   10  403.3   0.4  86.4
    return crossbar              176  354.4  352.7  356.0   10  398.0   3.5  86.5
    group assembly               386  353.5  325.8  360.5   10  399.8   1.8  88.6
    group                         gap   path   wire  depth   gate    low  cause
    capture                      47.9   47.9   83.3  -36.8    2.2   -0.9  wire
    request crossbar             48.6   49.4   84.6  -36.8    1.2    0.4  wire

Every group's gap to the latest one (the return crossbar at 354.4 ps) is
wire from the pin. The near groups' paths carry 140 to 215 um of routed
wire and 34 to 48 ps of net delay, and the late ones 400 to 517 um and 86
to 110 ps, behind two tree nets of 109 um and 178 to 187 um on M6 and M7.
The tree depth is within one cell everywhere (10 and 11 levels), no gate
of a late group stands more than 16.4 um from its registers (the far
gates, of the index and the delay line, belong to early groups), and no
path has more than 7.5 um on M1 to M3. The tree builder's own report on
that tree gave 108 ps of skew, and its balance of the gated branches is
coarse: gate clock pins arrived from 161 to 266 ps and the subtrees
behind them took 42 to 143 ps. The read pins, aimed at the domain's mean,
led their own banks' ``newest_entry`` registers by -2.7 to 56.6 ps
(bank 0 4.9 ps behind two trims).

Tree stage
==========

Each idea was judged at the tree stage first, on release 3.0's placement,
with ``clk_core``'s mean and skew at SS (macro pins counted) after all of
the tree stage's steps. Release 3.0's tree gave 303.7 and 70.7 ps.

====================================================================== ======= =======
Change at the tree stage                                               Mean    Skew
====================================================================== ======= =======
Trunk of 2 or 3 buffers from the pin to the sinks' centre, tree built  416.2   225.6
below it from the builder's list of nets: gated branches not balanced
The same trunk kept by the builder                                     371.4   67.7
Tree built without the data paths                                      317.1   78.1
Skew bound of the builder 25, 56, 80 or 0 ps instead of 40             315-329 72-89
The builder's repair of a standing tree, by skew or by slack           303-311 68-71
Clock gates moved to their registers' centre (all, over 10 um, over 20 317-348 62-79
um), with the branch balance
Longest way between tree cells 40 or 60 um                             336-449 76-79
Repeaters on tree nets driven from over 45, 60 or 90 um                317-371 77-81
Tree buffers driving over 30 or 45 um taken to BUFx16f                 317-318 78-89
Branch balance, every gate to the 90th percentile of the branch means  316.9   56.2
Branch balance by bank, read ports tapped above their capture gate     315.0   71.0
====================================================================== ======= =======

The trunk to the middle delays every sink by the trunk, so the means went
over the 350 ps limit, and the builder does not balance gated branches
below a net it is given. Moving the far gates to their registers' centre
made the builder's tree later by 13 to 30 ps and wider, and was also tried
in two full runs (93 and 94, over 30 and 40 um), which ended with more
skew and less hold. Repeaters and stronger drivers on long tree nets added
latency without narrowing the spread. The branch balance pads each early
branch at its root (the clock pin of a gate, or the leaf net of registers
behind no gate) until its registers' mean meets the 90th percentile of
all branch means, and the gates of one bank's engine form one branch, so
that the bank moves as a whole. Padded gate by gate, a bank's
``previous_entry`` gate once passed its update gate by 60 ps (run 86).

Runs
====

Each run is a full layout of the derivative. Figures are the flow's own on
extracted wires (skew at SS with macro pins, setup and hold at the final
stage), and the table loop is the worst-path report's worst bank at SS.

==== ========================================================== ====== ====== ====== ====== ================================
Run  Change                                                     Skew   Setup  Hold   Loop   Result
==== ========================================================== ====== ====== ====== ====== ================================
80   Branch balance by gate, read ports aimed at their bank's   77.3   28.4   6.5    +28.7  sign-off +34.5 / +4.4 ps, 8
     ``newest_entry``, repair margins 30/8/30/25 ps                                         slews over
81   Read ports aimed at their read data's capture registers,   n/a    -65.6  n/a    n/a    setup lost in slew rounds
     slew rounds with a 20% margin
82   Read ports aimed 15 ps further ahead at the tree stage,    90.1   21.3   11.4   n/a    skew over
     slew rounds by driver sizing
83   Branch balance after routing, 35 ps window                 75.9   24.5   8.8    +24.9  port gates padded as branches
84   Port gates and macro pins out of the balance, root pads on n/a    10.8   8.2    +21.6  intra-bank inversion
     the small trees after routing
85   Tree buffers over 30 um taken to BUFx16f                   n/a    10.3   15.0   n/a    routed tail 378 ps
86   Pads after routing only below the target                   86.3   8.9    6.9    +21.3  skew over
87   Branches by bank                                           n/a    9.5    9.1    n/a    routed tail 386 ps
88   Trunk rule only on nets of 10 um or more                   78.6   28.9   13.2   +28.9  sign-off +40.4 / +12.6 ps
89   Read ports tapped above their capture gate, pads routed    81.5   26.2   11.9   +26.3  sign-off +36.7 / +10.6 ps
     before the macro pins are aimed
90   Table loop repaired to 45 ps of uncertainty, 30 ps window  n/a    n/a    n/a    n/a    routed tail 379 ps, 480 pads
91   Hold margin 8 ps                                           n/a    26.2   -1.0   n/a    routed tail 386 ps
92   Run 90 on run 91                                           n/a    29.1   7.1    n/a    routed tail 383 ps
93   Gates over 30 um from their registers moved to their       78.0   25.7   3.0    n/a    hold low
     centre
94   The same over 40 um                                        80.8   23.0   11.4   n/a    skew over
95   Table loop floor on read-pin trims, 30 ps window           n/a    n/a    n/a    n/a    stopped in legalisation (hold
                                                                                            cells, 24 sites short)
97   Run 89 with the tail's buffers taken to BUFx16f            90.5   44.0   14.1   +44.1  trims taken out past the skew
                                                                                            limit
98   Read-pin trims taken out only within 70 ps of the latest   75.9   31.7   14.1   +32.9  sign-off +40.7 / +12.5 ps
     register
99   Run 98 with the table loop repaired to 45 ps of            109.7  25.1   14.4   +54.5  routed tail 377 ps
     uncertainty
100  Run 99 with no pad taking a register past the latest one   110.2  30.2   12.0   +54.5  routed tail 377 ps
==== ========================================================== ====== ====== ====== ====== ================================

Run 96 (run 97 at a hold margin of 10 ps) stopped in the routed round and
is not listed. Runs that changed a setting ahead of routing drew a new
routed tree, and its latest registers came anywhere from 358 to 394 ps at
SS (runs 85, 87, 90, 91, 99), far more than the tree stage foretold; the
runs that kept run 89's routing (95, 97, 98) repeat its 358 ps. Two steps
after routing take that tail up. The buffers between the gates and the
latest 1% of the registers take BUFx16f (run 98: 14 buffers, the latest
register from 358.2 to 342.8 ps). Then every branch more than 30 ps
before the latest register is padded up to that (run 98: none), the small
trees get root pads to keep their match (none), and the pads are routed
and extracted before the macro pins are aimed. Run 98 took 5 read-pin
trims after routing and took none out, and no leaf trim.

Run 98's clocks at each step are listed below, means and skew at SS with
the macro pins counted, and the ``clk_atb`` gap at SS and FF. The global
route's figures are on its own wire estimates.

=================== ================ ================ ========= ===========
Step                ``clk_core`` SS  ``clk_atb`` SS   Skew SS   Gap SS / FF
=================== ================ ================ ========= ===========
Tree                315.0 ps         297.1 ps         71.0 ps   17.9 / 10.3
Repair after tree   312.4 ps         299.1 ps         70.8 ps   13.3 / 8.0
Global route        336.5 ps         307.3 ps         135.0 ps  29.2 / 20.0
Final               316.4 ps         296.7 ps         75.9 ps   19.7 / 13.2
=================== ================ ================ ========= ===========

Table loop
==========

Each read port is tapped only from the nets above the gate of its read
data's capture registers (``newest_entry`` and the result registers),
aimed 40 ps ahead of them at the tree stage and trimmed after routing to
30 ps, as long as its table loop keeps 45 ps on the flow's timing. A trim
is taken out for a loop under that floor only while the pin stays within
70 ps of the latest register. Eleven banks keep +44.1 ps or more at SS in
run 98. Bank 6's loop path runs about 60 ps longer than the other banks'
(671 ps from the read data to ``newest_entry`` in run 89, about 70 ps of
it hold cells on endpoints that short paths share), so it needs a
read lead of over 55 ps for +40 ps, which puts its pin more than 80 ps
before the latest register: run 97 took its trims out and reached +48.5
ps with 90.5 ps of skew. Repairing the loop logic against 15 ps more
setup uncertainty on the capture registers gave +54.5 ps (runs 99 and
100), but drew a routed tail of 377 ps and 110 ps of skew. Bank 6 keeps
+32.9 ps, listed in signoff/pending with that cause; the four attempts
are runs 80, 89, 98 and 99.

Lines of the table-loop check and of the worst-path report on run 98's
layout, the report's fields joined and its start points left out::

    CHECK table-loop FAIL 1 of 12 banks, worst bank 6 at +32.9 ps, floor +40.0 ps at SS; 0 +77.8,
      1 +57.0, 2 +64.0, 3 +73.0, 4 +75.8, 5 +44.1, 6 +32.9, 7 +81.1, 8 +64.2, 9 +58.1, 10 +78.9, 11 +75.1
    PATH slow max table loop bank 5 44.1 -> g_bank[5].u_engine.newest_entry[3]$_DFF_P_/D
    PATH slow max table loop bank 6 32.9 -> g_bank[6].u_engine.newest_entry[9]$_DFF_P_/D
    PATH slow max request crossbar 131.7 -> u_request_xbar.g_bank[11].held_q[51]$_DFF_P_/D
    PATH slow max return crossbar and encoder 84.3 -> g_encoder[3].u_encoder.slot_record[12]$_DFF_P_/D

Before and after
================

The table below gives release 3.0 (run 73's layout, sign-off run 74) and
release 3.1 (run 98's layout, sign-off run 101). Skew counts the macro
pins, and the tree stage's figures come before any trim.

======================================== ================== ==================
Figure                                   Release 3.0        Release 3.1
======================================== ================== ==================
Tree-stage skew, ``clk_core`` SS         70.7 ps            71.0 ps
Tree-stage mean, ``clk_core`` SS         303.7 ps           315.0 ps
Final mean ``clk_core`` / ``clk_atb``    314.1 / 299.9 ps   316.4 / 296.7 ps
SS (flow)
Final mean ``clk_core`` / ``clk_atb``    208.0 / 193.8 ps   206.3 / 193.1 ps
FF (flow)
``clk_atb`` gap, SS / FF (flow)          14.2 / 14.2 ps     19.7 / 13.2 ps
Final skew ``clk_core`` SS / FF (flow)   77.3 / 76.2 ps     75.9 / 59.4 ps
Trims after routing                      51 leaf, 17 macro  5 macro, 0 leaf,
                                                            14 buffers sized
Pads at branch roots                     none               240 at the tree
                                                            stage, 0 after
Setup at SS, sign-off                    +2.3 ps            +40.7 ps
Table loop, worst bank (report)          -5.3 ps (bank 6)   +32.9 ps (bank 6)
Table loop, other banks                  -3.4 to +113.4 ps  +44.1 to +81.1 ps
Hold, sign-off                           +3.8 ps            +12.5 ps
Hold buffers, share of cell area         3.56%              2.35%
Global-route edges over adjusted cap.    1,517              391
Placed instances                         73,704             72,834
======================================== ================== ==================

The worst setup path of each class at SS, from the worst-path report
(``make budget-paths``), is listed below.

============================== ================== ==================
Class                          Run 73             Run 98
============================== ================== ==================
Table loop                     -5.3 ps (bank 6)   +32.9 ps (bank 6)
Request crossbar               +27.8 ps           +131.7 ps
Return crossbar and encoder    +41.5 ps           +84.3 ps
Index                          +66.9 ps           +86.0 ps
Packer                         +85.0 ps           +103.3 ps
``clk_core`` to ``clk_atb``    +227.9 ps          +186.2 ps
``clk_atb`` to ``clk_core``    +196.6 ps          +229.1 ps
============================== ================== ==================

The gaps of the sink groups to the latest one fell from 48 to 57 ps at
the near groups to 3 to 31 ps, and the report names tree depth (the
pads) and gates as their cause, no longer the wire from the pin.

.. image:: 17_clock_tree.png
   :width: 420

The picture shows run 98's routed clock nets (``make clock-picture``).

Power at full load is 61.52 mW against 61.24 mW in release 3.0 (power
breakdown, run 103): register-file clock pins 14.75, register-file data
1.96, the limits' macro figures 30.10, clock-tree cells and gates 5.31
(5.05), flip-flops 6.18, other logic 3.08 and leakage 0.13 mW. The 240
tree-stage pads and the gate sizes take the clock tree's 0.26 mW. The
idle share is 11.5% (10.0%) and the SLVT share 11.9% (9.0%).

Hand-off under its own cell name
================================

The derivative's hand-off writes its views again under ``kaval_dte_b12``
beside the signed-off ``kaval_dte`` views and compares them: the text
views byte for byte once the name is mapped back, the GDS shape for shape
over the whole hierarchy. A cross-level check reads both levels' LEF,
netlist and GDS in one run. On release 3.0's views it fails::

    CHECK handoff-cells FAIL 2 shared cells differ: VIA_VIA56_2_2_66_58 (GDS), kaval_dte (LEF netlist GDS)

The router's via cell ``VIA_VIA56_2_2_66_58`` has an M6 enclosure of
0.182 um at seven banks and 0.152 um at twelve, so a chip reading both
GDS files would keep one of them. The derivative's via cells therefore
take its prefix as well. The comparison was seen to fail on a netlist
with one added character and on a GDS with one path moved by 1 nm.

Release runs
============

Runs 102 and 103 are one ``make signoff`` in a fresh clone of the release
commit f09e02f, with an empty build folder and HOME, the flow's threads
and the command's cores pinned at 8 for each level. It rebuilt release
2.2's final DEF byte for byte (df88122e8253560425392a751d3f648d) and run
98's for the derivative (475ea319141edc163eafc1f97904cfa4). Lines of its
log::

    SIGNOFF PASS kaval_dte_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kaval_dte_1g_b12: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    CHECK clock-tree PASS worst skew 76 ps (clk_core SS), clk_core/clk_atb mean insertion SS 320/300,
      TT 247/231, FF 209/195 ps, worst gap 20 ps (SS); ... macro pin lead 15 to 50 ps at SS
    CHECK hold-share PASS 2.35% of standard-cell area (3464 buffers, 232.0 of 9872.2 um2), limit 8%
    CHECK table-loop FAIL 1 of 12 banks, worst bank 6 at +32.9 ps, floor +40.0 ps at SS; ...
    CHECK handoff-cells PASS 0 shared cells differ; 2 levels, shared LEF macros 0, modules 0, GDS cells 320
    signoff: exit 1

Every project check and the power breakdown passed on both levels except
the derivative's table loop, which is listed in signoff/pending, so
``make signoff`` exits 1 after 51 minutes. The clock-tree check lists the
read pins' lead on their own bank's ``newest_entry`` registers at SS from
21.5 ps (bank 1) to 52.8 ps (bank 6). Runs 104 and 105 applied the release
bars (``signoff run --release``) to those builds::

    SIGNOFF PASS kaval_dte_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kaval_dte_1g_b12: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record passed 26 of 26 items on each. The release bars do not read
the project's own row in signoff/pending, so the derivative stays not
signed off by the project's rules while its table loop is open. CI (``.ci/run`` in a
fresh clone of f09e02f, empty HOME) passed 12 of 12 steps in 12 minutes
43 seconds, while the release runs used the machine.

Unchecked
=========

Setup at TT and FF, the crossings and the hold of the table loop were
read from the sign-off reports only. The sink-group report's causes split
each median path by a rule of its own and are an indication, not a
measurement. The routed tail of a new tree could not be foretold at the
tree stage, so each change ahead of routing was judged only after a full
run.
