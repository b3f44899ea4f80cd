.. ============================================================================
.. 16_derivative.rst
.. Runs 55 to 79: the twelve-bank derivative
.. ============================================================================

=================================
Runs 55 to 79: twelve-bank layout
=================================

Release 3.0 builds the same RTL at ``NUM_BANKS`` = 12 as the level
``kaval_dte_1g_b12`` (block specification, section 14). Runs 55 to 73 laid
it out on its own outline and run 74 signed it off. Run 75 judged release
2.2 again against the changed testbench, and runs 76 to 79 are the release
runs of both levels.

Size and outline
================

Synthesis of the twelve-bank RTL gave 57,962 cells, 14,257 of them
registers, and the first placement with repair (run 55) 66,240 placed
instances, against 50,015 at seven banks and the plan's estimate of about
69,000 at the end of the flow. The floorplan stage of run 55 derived the
outline from the netlist at 54% (cells with scan 8,636.2 um2, macros
3,838.9 um2): core 128.142 x 180.360 um, die 130.302 x 182.520 um, 23,782.7
um2. The outline was fixed there, and the derivative's configuration bounds
its die at 23,782.8 um2.

Floorplan
=========

Three columns of four table macros: A (banks 0 to 3, pins west) and B (4 to
7, pins east) back to back, C (8 to 11, pins west) with the engines of B
and C in the middle region between them. The regions came out 36.6, 40.3
and 26.2 um wide at 42.2% density. Two pairs of three columns (run 56) left
too little room for two engine bands in the middle region and stopped in
detailed placement (DPL-0036, 58,219 sites short).

Run 55's global route had 1,330 gcell edges over the adjusted capacity, all
with free tracks. Read by 10 um squares, they lay in one band over column C
and its ends (x 94 to 104 um), since only M6 crosses a column horizontally.
The nets over the column were 2,060, 124 of them the group assembly's and 91
the packer's: the timing-driven placer had spread the east units west
across the column. Holding the east units east of column C during global
placement (run 60) took the edges to 877. Release 2.2's 1,390 edges lie the
same way, over its pair of columns (x 40 to 55 um, y 60 to 150 um).

Clocks
======

Run 55's tree put ``clk_core``'s mean at 350.0 ps at SS and ``clk_atb``'s,
padded to meet it, at 364.2 ps. At global route its clock delays grew to
991 ps: nets into clock gates count as leaves for the router's clock layer
range, and the router took the trunk rule's nets down to M2 and M3 (one
net of 92 um had 172 um of M2 and 186 um of M3 in its guides, 270 ps of
delay and 898 ps of slew). The repair on those delays added hold buffers
against skew that the tree did not have.

==== ==================================================== ======== ======== ======== ===============================
Run  Change                                               Mean SS  Skew SS  Setup SS Result
==== ==================================================== ======== ======== ======== ===============================
55   First layout, RVT gates                              350.0 ps 72.2 ps  n/a      tree stage; stopped at global
                                                                                     route (clock max 991 ps)
57   Sink clusters of at most 40 um                       342.7 ps 102.9 ps n/a      tree stage; skew worse
58   Trunk nets held to M4 to M7 (hook)                   350.0 ps 72.2 ps  n/a      global route clock max 725 ps
59   East fence kept through the flow                     356.8 ps 181.7 ps -112.2   tree buffers pushed out
60   East fence for global placement only                 328.0 ps 81.7 ps  +29.9    tree stage; global route 877
                                                                                     edges over, clock max 902 ps
61   Run 60 with the trunk hook, to the end               331.6 ps 141.9 ps +5.6     tail of 434 ps
63   SLVT gates, padded trees up to 32 ps ahead           312.8 ps 84.3 ps  -7.9     12 slews over in run 64
65   Gates with spread registers split by 60 um squares   310.1 ps 146.1 ps -1.9     tail of 420 ps
66   Tree skew target 25 ps                               328.6 ps 88.3 ps  +16.4    skew worse
67   Leaf trims, macro lead 20 ps                         320.6 ps 91.3 ps  +2.7     277 trims, skew worse
68   Leaf and macro trims at 70 ps, slew rounds           313.9 ps 77.3 ps  -5.6     2 slews over
73   Run 68 with long-wire drivers sized up, four rounds  314.1 ps 77.3 ps  -5.4     signed off in run 74
==== ==================================================== ======== ======== ======== ===============================

Figures are the flow's own at the final stage, on extracted wires, or at
the tree stage where the run stopped earlier. Runs 56 (two pairs of three
columns) and 62 (run 63 with the tree builder's gate cloning, which cloned
nothing) stopped early and are not listed. The SLVT gates cut the tree's mean by about
25 ps, and letting the padded trees stop up to 32 ps ahead of
``clk_core`` kept ``clk_atb`` under the limit. The remaining skew was a
spread, not a tail: the leaves by the ``clk_core`` root (capture, index and
request registers, and the earliest macro pins) came 80 ps before the
registers behind the middle and east gates. No tree setting closed it
(runs 57, 65 and 66), and trims after routing did: 51 leaf trims and 17
macro trims in runs 68 and 73. The trims cost the table loop its margin:
its worst path keeps +2.3 ps at SS in run 74, against +57.6 ps at seven
banks.

Slews
=====

The sign-off's electrical check failed on 12 pins at SS in run 64 (run
63's layout): repair in the routed round had driven an engine's result to
the return crossbar from a BUFx3 90 um west of its load, and the route
came to 0.41 ns of slew against 0.32 ns. Repeating repair_design on the
rerouted wires left 2 pins (run 68). A wire-length bound of 60 um in that
repair added 3,333 buffers and was stopped before it ended (run 69).
Splitting the failing wires by a buffer (runs 70 and 71) moved the misses
to other nets and, at 60% of the limit, cost setup (-13.4 ps at SS).
Sizing up the driver of each long two-pin net whose load comes above 60%
of the limit left one pin at 0.3975 ns after two rounds (run 72), and none
after three (run 73).

Sign-off
========

Run 74 judged run 73's layout on signoff/kaval_dte_1g_b12.toml with
``--record`` and ended SIGNOFF PASS with 29 checks passed (record not
applicable while it writes runs/signoff.csv). The project's nine checks
passed on the same build, and so did the power breakdown. Lines of the
reports::

    PASS  electrical   13 of 13 items passed, 371 s
    PASS  slack        39 of 39 items passed, 380 s
    PASS  ir           2 of 2 items passed, 1404 s
    PASS  faults       11 of 11 items passed, 272 s
    SIGNOFF PASS kaval_dte_1g_b12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    CHECK clock-tree PASS worst skew 77 ps (clk_core SS), clk_core/clk_atb mean insertion SS 318/304,
      TT 247/233, FF 210/196 ps, worst gap 14 ps (FF); sinks clk_core 13913 (26 macro), clk_atb 125
      (2 macro), clk_ring 249 (0 macro), scan_clk 14287 (28 macro); macro pin lead 11 to 31 ps at SS
    CHECK hold-share PASS 3.56% of standard-cell area (4848 buffers, 353.4 of 9940.5 um2), limit 8%
    CHECK scan-shift PASS 8 chains, 14251 flops (1781 to 1782 a chain), 2 lockup latches, 0 mismatches
    CHECK idle-power PASS idle 1.885 mW is 10.0% of full load 18.926 mW (standard cells, typical corner)
    CHECK spares PASS 688 spare gates (0 used, 688 free), 0.93% of 73704 placed instances

The worst setup path of each level, by its stages:

======== ========== ===================================================================
Level    Slack, SS  Path
======== ========== ===================================================================
7 banks  +38.7 ps   The C1 region match (run 51); the encoder after the return
                    crossbar is next at +40.0 ps
12 banks +2.3 ps    The table loop of bank 0: the table's read data at the end of E3
                    into ``newest_entry`` at E4, behind its macro clock trims
======== ========== ===================================================================

Full-load power is 61.24 mW, against 49.85 mW at seven banks, and the
limits' macro figures take 30.10 mW of it. By class:

====================================== =========== ===========
Class (mW)                             Run 51      Run 74
====================================== =========== ===========
Register-file clock pins               15.96       14.75
Register-file data pins and leakage    1.30        1.96
Macro figures of the limits            18.95       30.10
Clock-tree cells and clock gates       4.51        5.05
Flip-flops and latches                 6.56        6.16
Other logic                            2.51        3.10
Standard-cell leakage                  0.06        0.12
Total                                  49.85       61.24
====================================== =========== ===========

No register-file clock pin takes more than 90% of its clock's edges, so
the gated-share bound of the power breakdown passes at 12 banks.

Run 73's global route had 1,742 gcell edges over the adjusted capacity
before repair and 1,517 after, all with free tracks. They lie over column C
and around its north end (horizontal, on M6), and along the top of the
packet buffer (vertical), where the packer's and ATB side's nets come
down to its west pins. Detailed routing left no marker. The picture below
marks the 28 port clock gates with their macro buffers and trims.

.. image:: 16_derivative.png
   :width: 400

Release 2.2 against the changed bench
=====================================

Run 75 judged release 2.2's layout (run 51's DEF, rebuilt byte for byte by
the changed flow) on signoff/kaval_dte_1g.toml against the changed bench
and lock: SIGNOFF PASS, 30 checks passed, the record among them. Its bench
figures, coverage (100/100) and mutants (93%/100%, the same two survivors)
equal release 2.2's, and the nine project checks and the power breakdown
(49.854 mW) passed again.

Release runs
============

One ``make signoff`` in a fresh clone of commit b9ffd30, with an empty
build folder and HOME, built and judged both levels side by side (runs 76
and 77) and exited 0 in 57 min 38 s. The final DEFs equal those of run 51
(df88122e8253560425392a751d3f648d) and run 73
(7f6628dd0d7b02e8748f0743eb7724e4) byte for byte, and each configuration
ended SIGNOFF PASS with 30 checks passed, the record among them; the 123
figures of the derivative's report equal run 74's. The nine project checks
and the power breakdown passed on both levels (49.854 and 61.235 mW). The
release bars (``signoff run --release``) on the same builds ended SIGNOFF
PASS for the seven-bank level (run 78, 30 passed) and for the derivative
(run 79, 30 passed, record 26 of 26), with signoff/pending empty.

``.ci/run`` in a fresh clone of commit 37085e1 with an empty HOME passed
12 of 12 steps, six for each level, in 12 min 42 s, while run 74 shared
the machine. A first trial of it had sent the derivative's steps into the
seven-bank build folder, because the calling make exported its own; each
level's make now gets its folder on the command line.
