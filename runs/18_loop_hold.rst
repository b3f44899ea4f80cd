.. ============================================================================
.. 18_loop_hold.rst
.. Runs 106 to 115: the derivative's loops without hold cells
.. ============================================================================

=====================================================
Runs 106 to 115: derivative loops without hold cells
=====================================================

Release 3.2 closes the twelve-bank derivative at bank 6's table loop,
which kept +32.9 ps at SS on the project check against the +40 ps of
block specification section 14.7. It keeps release 3.1's routed layout
(run 98) and its clock tree, and changes only the hold repair, in a stage
after routing. The RTL, the testbench, the models and release 2.2's
layout are unchanged, and release 2.2's final DEF rebuilds byte for byte
(df88122e8253560425392a751d3f648d).

Timer gap
=========

On run 98 the project's loop check gave bank 6 +32.9 ps and bank 5
+44.1 ps, and sign-off's worst loop paths of the same banks keep +40.7
and +52.4 ps (run 103). Three paths were timed with the project's script
(``scripts/loop_arcs.tcl``) on run 98's netlist, once on the flow's
parasitics and once on sign-off's SS parasitics, through the same pins,
and set side by side by ``scripts/compare_loop_arcs.py``: the check's
worst path of bank 5 (to ``newest_entry[3]``, also sign-off's worst of
that bank) and of bank 6 (to ``newest_entry[9]``), and sign-off's worst
path of bank 6 (to ``result_predicted_low[38]``). On sign-off's
parasitics the project's timing gives +52.40, +44.09 and +40.69 ps. The
last two equal sign-off's own SS path reports of those paths within
their 0.1 ps rounding on every cell (0.05 ps at most), and the first
equals the +52.4 ps of sign-off's timing table, whose report does not
list that path. The netlist, the libraries, the constraints and their
derates are the same on both sides, so on each path the parasitics are
the whole gap: 8.3, 11.2 and 7.2 ps. Between each bank's worst path on
the check and its worst on sign-off's parasitics the gap is 3.2 to
8.3 ps (per-bank table below). The sums of the check's two worst paths
(ps):

================================ ============ ============ ============ ============
Part of the path                 Bank 5, flow Bank 5, s/o  Bank 6, flow Bank 6, s/o
================================ ============ ============ ============ ============
Launch clock to the read pin     315.38       315.34       296.13       296.68
Table read (typical view, +10%)  239.80       239.80       239.80       239.80
Wires of the data path           4.17         4.23         3.10         3.17
Cells of the data path           655.44       646.73       704.16       693.76
Capture clock                    290.23       290.15       293.74       295.33
Reconvergence pessimism          34.34        34.25        36.72        36.69
Setup time                       -35.71       -35.90       -24.37       -24.50
Slack                            +44.06       +52.40       +32.90       +44.09
================================ ============ ============ ============ ============

Every cell of the data path is 0.1 to 1.3 ps slower on the flow's
parasitics, because every net it drives carries more capacitance, and
the clocks differ by up to 1.6 ps (bank 6's capture clock). The
flow extracts with the router's own extraction, written for timing
without a list of couplings and with the rules file's resistances;
sign-off extracts with the same rules file, lists the couplings and
takes the kit's via resistances. Over all nets of run 98, sign-off's net
capacitance is 0.87 times the flow's (median) and its resistance 1.02
times. The table read, the clock reconvergence pessimism, the setup time
and the uncertainty agree within 0.2 ps, so no derate, macro arc or
constraint differs. Sign-off's worst path of bank 6 gives the same
split: cells 6.4 ps, capture clock 1.6 ps and launch clock 0.55 ps
(``runs/18_arcs_bank6_signoff_worst.tsv``, with sign-off's report as a
third column); it also carries a hold cell (``hold13958``). At seven
banks each bank's worst loop is 8.7 to 14.0 ps better on sign-off's
parasitics (check +57.6 to +88.1 ps, sign-off's parasitics +66.3 to
+96.6 ps); the plan's "+57.6 ps on both" compared the check with a
different path.

The flow's extraction is therefore pessimistic for setup, and it was
kept: the loop check still reads it, so a loop passes only with margin
on the slower parasitics. For hold it is optimistic by about 3 ps on
these short paths (run 106, below), so the stage pads them to 16 ps.
The arc-by-arc tables are ``runs/18_arcs_bank5.tsv`` and
``runs/18_arcs_bank6.tsv``.

Short paths
===========

``scripts/loop_hold_report.tcl`` takes each bank's loop cone, the cells
between its table's read data and the data pins of its own engine's
registers, lists each bank's worst loop path with its hold cells at SS,
and, at FF, the worst hold path through each hold cell in a cone. On run
98 the cones held 67 hold cells, all from hold repair before routing:

==== ============= ============== =========================================== ===============
Bank Cells         On the worst   Short paths (start)                         Hold through
                   path (SS)                                                  them at FF
==== ============= ============== =========================================== ===============
0    2 (29.2 ps)   none           ``lookup_use_newest`` to ``newest_entry``   +37.2 to +39.1
4    2 (29.6 ps)   none           ``previous_entry``, ``lookup_use_previous`` +39.3 to +51.1
5    5 (91.7 ps)   1, 42.3 ps     ``lookup_addr``, ``lookup_use_*``           +36.1 to +45.4
6    57 (1,193 ps) 2, 123.4 ps    ``previous_entry`` to ``newest_entry``      +32.6 to +67.7
                                  (25) and ``result_predicted_low`` (32)
7    1 (14.8 ps)   none           ``lookup_use_previous``                     +40.4
==== ============= ============== =========================================== ===============

Cell delays in brackets are at FF. Every short path starts at a register
of the same engine, is clocked by another gate of it, and joins the loop
at the mux that selects between the stored entry and the table's read
data, one or two cells before the register. The hold of the loop paths
themselves, from the table, is +167.7 ps or more through every one of
these cells, so none serves the loop's own hold, and the short paths
kept 32.6 ps or more with them: hold repair had worked on the tree
stage's estimates, with a different skew between the gates. The full
list is ``runs/18_short_paths.tsv``.

The stage
=========

``flow/loop_hold.tcl`` runs after the routed repair, where the level's
settings name it as the source of fill (the derivative's only). It
checks that ``5_3_eco.def`` is run 98's (9b70a9e86f6d9fd579fb4505b0cfa30e),
fixes every cell that a clock passes (1,532) and marks the 1,536 clock
nets so that the router keeps their wires, then:

* removes every hold cell in a loop cone (67);
* for every loop register under 16 ps of hold, puts a delay cell on the
  leg of its worst short path, ahead of the first loop cell that the path
  enters, and grows it up to HB4 while the miss stays; a cell that leaves
  less than 25 ps of setup through it would be taken back (none was);
* places the new cells with every other cell locked, routes, and fails if
  any clock cell moved or changed.

Run 106 padded to 12 ps, the flow's hold margin: 4 cells, and sign-off
read +9.1 ps on ``newest_entry[3]`` of bank 6 (12.0 ps in the stage), the
design's worst hold. Run 107 pads to 16 ps: 11 cells (two HB2 and one HB4
on bank 6's ``previous_entry`` legs into the result registers, eight HB1
on the legs into ``newest_entry``), and sign-off's worst hold is +12.5 ps
again, on the ATB master's scan path as in release 3.1. The router left
no violation. The stage's incremental global route reported no edge over
capacity and gave no count against the adjusted capacity, so the figure
of 391 edges is the full global route's (stage 5_1, unchanged); the
stage changed the nets of the 67 removed and 11 added cells and rerouted
34 more around them. Instances are counted by the spare check (placed,
fill and taps left out); rows 101 to 105 of runs.rst counted 14 fewer.

Clock held
==========

The clock-hold check compares the stage's start and end: the
``COMPONENTS`` entries of the 1,532 clock cells and the ``NETS`` entries,
wiring included, of the 1,536 clock nets in the two DEFs, and every clock
sink's arrival at SS, TT and FF on both sides' extraction before fill, in
func mode and, since review finding 125, in shift mode. On run 107, func
mode::

    CHECK clock-hold PASS 1532 clock cells and 1536 clock nets unchanged;
      SS 14287 sinks, largest shift +0.035 ps at g_bank[6].u_engine.previous_entry[21]$_DFF_P_/CLK;
      TT +0.025 ps and FF +0.018 ps at g_bank[6].u_engine.previous_entry[19]$_DFF_P_/CLK

Run 106's stage gave +0.018 ps at most. The check failed on a copy of
run 106's end with one balance pad moved by 1 nm and one leaf net's
capacitance tripled (the pad named, 23 sinks moved by up to 5.06 ps at
SS). No trim was added or removed.

Per bank
========

Run 98 (release 3.1) before the slash, run 107's layout after. The check is the
project's loop check on the flow's parasitics after fill; "sign-off RC"
is the same timing on sign-off's SS parasitics, which gives sign-off's
own figures. Hold cells are counted on the bank's worst loop path (with
their delay at SS) and in its whole cone. The read lead is the table
read pin's lead on its own bank's ``newest_entry`` registers at SS, from
the clock-tree check. The table is written by
``scripts/loop_bank_table.py``.

==== ============= =============== ================== ======= =============
Bank Check, ps     Sign-off RC, ps Hold cells on path In cone Read lead, ps
==== ============= =============== ================== ======= =============
0    +77.8 / +77.8 +82.8 / +82.8   0 / 0              2 / 0   36.4 / 36.4
1    +57.0 / +57.0 +62.6 / +62.6   0 / 0              0 / 0   21.5 / 21.5
2    +64.0 / +64.0 +69.0 / +69.0   0 / 0              0 / 0   30.9 / 30.9
3    +73.0 / +73.0 +77.9 / +77.9   0 / 0              0 / 0   31.1 / 31.1
4    +75.8 / +75.8 +81.4 / +81.4   0 / 0              2 / 0   30.0 / 30.0
5    +44.1 / +67.3 +52.4 / +72.3   1, 42.3 ps / 0     5 / 0   31.6 / 31.6
6    +32.9 / +80.2 +40.7 / +86.2   2, 123.4 ps / 0    57 / 0  52.8 / 52.8
7    +81.1 / +81.1 +84.3 / +84.3   0 / 0              1 / 0   36.0 / 36.0
8    +64.2 / +64.2 +70.6 / +70.6   0 / 0              0 / 0   25.0 / 25.0
9    +58.1 / +58.1 +63.0 / +63.0   0 / 0              0 / 0   22.6 / 22.6
10   +78.9 / +78.9 +82.9 / +82.9   0 / 0              0 / 0   30.6 / 30.6
11   +75.1 / +75.1 +80.4 / +80.4   0 / 0              0 / 0   31.9 / 31.9
==== ============= =============== ================== ======= =============

Every bank keeps +57.0 ps or more on the check and +62.6 ps or more on
sign-off's parasitics, and no hold cell stands in any loop cone (project
check loop-hold-cells, which failed on run 98 for banks 0, 4, 5, 6 and
7). The read leads are unchanged, since the tree is.

As first written from run 107's build, the table gave bank 6 +79.1 ps on
the check. The release run (run 113) rebuilt run 107's final DEF byte for
byte, and there the table-loop check and the loop report both give bank 6
+80.2 ps (to ``result_predicted_low[30]``), on the stage's parasitics and
on those after fill alike, while every other figure of the table is
equal, sign-off's parasitics included; the table above gives the release
run's figure. Run 107's build was deleted before the difference was seen,
so the 1.1 ps were not traced to a file.

Figures
=======

Run 106 judged the stage padding to 12 ps (commit 8609d68): SIGNOFF PASS,
30 passed, setup +54.4 ps at SS and hold +9.1 ps at FF, on bank 6's
``newest_entry[3]``. Run 107 judged the stage padding to 16 ps (commit
bddf39f) with the record written (``signoff run --record``): SIGNOFF PASS,
29 passed, the record check not applicable while it is written, as in
every run that writes it. The figures below are those of run 103 (release 3.1) and run
107, with the project checks on the same builds.

================================== ==================== ====================
Figure                             Run 103              Run 107
================================== ==================== ====================
Setup at SS, sign-off              +40.7 ps (bank 6     +54.4 ps (holder
                                   loop)                delta)
Hold, sign-off                     +12.5 ps (FF)        +12.5 ps (FF)
Loop registers' hold at FF,        n/a                  +13.7 ps or more
sign-off
Hold at TT, sign-off               n/a                  +23.3 ps (loop
                                                        registers +27.0 ps)
Skew ``clk_core`` at SS            76 ps                76 ps
Mean ``clk_core`` / ``clk_atb``    320 / 300 ps         320 / 300 ps
at SS; gap                         20 ps                20 ps
Hold buffers, share of cell area   2.35%                2.31%
Idle share; SLVT share             11.5%; 11.9%         11.5%; 12.0%
Static IR drop, worse rail         1.24%                1.24%
Full-load power                    61.52 mW             61.52 mW
Global-route edges over adjusted   391                  391 (stage 5_1
capacity                                                unchanged)
Placed instances; cell area        72,834; 9,872.2 um2  72,778; 9,868.4 um2
Wire length                        684,547 um           684,507 um
================================== ==================== ====================


Worst setup path of each class at SS on the flow's parasitics (budget
paths), run 98 and run 107:

=============================== =============== ===============
Class                           Run 98          Run 107
=============================== =============== ===============
Table reads (every bank's loop) +32.9 ps        +57.0 ps
Request crossbar                +131.7 ps       +131.7 ps
Return crossbar and encoder     +84.3 ps        +84.3 ps
Index                           +86.0 ps        +86.0 ps
Packer                          +103.3 ps       +103.3 ps
Into the holder delta           +49.3 ps        +49.3 ps
``clk_core`` to ``clk_core``    +32.9 ps        +49.3 ps
``clk_core`` to ``clk_atb``     +186.1 ps       +186.1 ps
``clk_atb`` to ``clk_core``     +229.1 ps       +229.1 ps
Commit inputs                   +187.0 ps       +187.0 ps
=============================== =============== ===============

The derivative's worst setup path at sign-off is now the holder delta
(``u_holder_delta.record_q[44]``, +54.4 ps), and release 2.2's, from the
same ``make signoff``, is given in runs.rst (+38.7 ps, unchanged).

Release run
===========

Runs 108 and 109 were one ``make signoff`` of both levels in a fresh
clone of 3b9f966. It rebuilt both final DEFs byte for byte, and release
2.2's level ended SIGNOFF PASS with 30 checks passed, but the disk filled:
the derivative's fault check ended in an error (no space to copy the
project), four project checks of release 2.2's level gave no verdict, and
the run failed. Its build was deleted to free space, so the derivative's
figures of that run were not kept. Runs 110 and 111, the same command at
d160766, were ended by a stop of the machine with no result.

Runs 112 and 113 are one ``make signoff`` in a fresh clone of d160766
with an empty build folder and HOME, both levels side by side with the
flow's threads and the command's cores pinned at 8 each. It rebuilt both
final DEFs byte for byte (df88122e8253560425392a751d3f648d and
929c08cae41be5a7f02808569aaf086c), ran the derivative's stage from run
98's ``5_3_eco.def`` rebuilt byte for byte, and exited 0 after 91 minutes
(CI ran beside it for the first 15). Excerpts of its log::

    SIGNOFF PASS kaval_dte_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    CHECK table-loop PASS 7 banks, worst bank 1 at +57.6 ps, floor +40.0 ps at SS; ...
    SIGNOFF PASS kaval_dte_1g_b12: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... setup_slack_ns=0.054424 hold_slack_ns=0.012522 ... power_mw=61.519
    CHECK table-loop PASS 12 banks, worst bank 1 at +57.0 ps, floor +40.0 ps at SS; 0 +77.8,
      1 +57.0, 2 +64.0, 3 +73.0, 4 +75.8, 5 +67.3, 6 +80.2, 7 +81.1, 8 +64.2, 9 +58.1,
      10 +78.9, 11 +75.1
    CHECK clock-hold PASS 1532 clock cells and 1536 clock nets unchanged; SS func 14287
      sinks, largest shift +0.035 ps at g_bank[6].u_engine.previous_entry[21]$_DFF_P_/CLK; ...
    CHECK loop-hold-cells PASS 12 banks, 6104 cells in the loop cones, none a hold cell or a delay cell
    CHECK equiv-cell PASS kaval_dte_b12.v equals module kaval_dte_b12 of rtl/kaval_dte_b12.sv
    CHECK handoff-folder PASS every file is a view named for kaval_dte_b12; 13 files in
      build/kaval_dte_1g_b12/handoff, 13 views expected
    CHECK handoff-cells PASS 0 shared cells differ, each level's Liberty, SPEF and SDC name
      its own cell alone; 2 levels, shared LEF macros 0, modules 0, GDS cells 320, ...
    signoff: exit 0

Every other project check passed on both levels (scan-shift, reset-x,
geometry-banks, hold-share, clock-tree, idle-power, slvt-share,
utilisation, spares), with the figures of the table above, and the power
breakdown on both levels. Release 2.2's level gave setup +38.7 ps at SS
and hold +6.9 ps at FF, as in run 102. Runs 114 and 115 applied the
release bars (``signoff run --release``) to those builds::

    SIGNOFF PASS kaval_dte_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kaval_dte_1g_b12: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record passed 26 of 26 items on each, and signoff/pending is empty.
CI (``.ci/run`` in a fresh clone of d160766, empty HOME) passed 14 of 14
steps in 15 minutes 9 seconds while the release run used the machine.

Layout
======

.. image:: 18_loop_hold.png
   :width: 420

The picture marks the 11 delay cells on bank 6's short legs, inside bank
6's engine region in the middle column.

Not done
========

* The flow's extraction was not changed for the derivative. It is
  pessimistic for setup by 7 to 11 ps on a loop path and optimistic for
  hold by about 3 ps on the short paths; the stage's 16 ps cover the
  latter, measured on one layout only.
* The stage's legs were found on the flow's timing; a short path that
  only sign-off's parasitics put under 16 ps is not padded. On run 107 the
  loop registers' worst hold at sign-off is +13.7 ps at FF (bank 6's
  ``result_predicted_low[32]``) and +27.0 ps at TT.
* The stage's incremental global route gives no count against the
  adjusted capacity (review finding 126).
* Bank 6's loop read +79.1 ps on the check in run 107's build and
  +80.2 ps in the release run's, on the same final DEF; run 107's build
  was gone before this was seen, so the difference was not traced.
* The independent review's findings are in design review section 14
  (114 to 129), each with its outcome.
