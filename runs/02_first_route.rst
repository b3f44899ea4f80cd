.. ============================================================================
.. 02_first_route.rst
.. First pass from placement to GDS
.. ============================================================================

=================================
Runs 4 to 7: first pass to GDS
=================================

The 7-bank design was taken from placement through scan stitching, clock
trees, routing and the GDS merge at commit 41bd410. The figures by stage are
in the run table. The decisions that shaped the run are below.

Placement repair
================

Timing repair that ran before legalisation saw -6 ps, but the legal design
read -104.2 ps (TNS -447 ps) on the C4 return select, where an OAI22xp33
drove a wire with a 398 ps slew. Repair now runs after detailed placement,
and in run 4 the worst path reads +73.1 ps.

Clock trees
===========

The trees were built in three steps, each judged on the tree's report.

====================================================== ============ ========
Tree                                                   Mean, ps     Skew, ps
====================================================== ============ ========
LVT buffers                                            405          194
SLVT buffers                                           367          142
Macro clock pins on tree nets directly                 n/a          277
Each macro behind a buffer of its own                  n/a          68
Clock muxes moved beside their ports                   303          74
====================================================== ============ ========

The mux had sat three buffers (about 90 ps) inside the block. scan_clk
reached the clk_core mux 80 to 90 ps before the other two, which gave
134 to 143 ps of skew in shift. Pads on that mux input brought it to
73.5 ps.

Routing
=======

After an RTL change moved table column B by 1.026 um, detailed routing left
471 markers on M4 at the column's pin edge, because an M5 track fell inside the
24 nm macro pins, and the router dropped vias there, 24 nm from the macros'
supply stripes. An M5 keep-out over each macro's pin edge left one marker,
the 32 nm gap between the two packet-buffer macros' M4 obstructions, which
the sign-off routing and DRC checks accept. Global routing had no overflow.

DRC
===

A sign-off DRC run before run 8 found 34 markers of M4.S.2. They came from the
LEF pin shapes that the GDS merge put into the empty register-file cells.
The merge now leaves those cells empty, and DRC passes.

Shift hold
==========

The shift mode first missed hold by 36 ps from ``scan_in`` to the first
scan input, because the layout SDC inherited the functional mode's hold
exception on ``scan_in``. The layout SDC now takes those exceptions back and
sets the shift budgets.

Left after this pass
====================

The macro clock pins led the register mean by 17.7 ps (slow) and 4.6 ps
(fast) on clk_core, below the planned 20 to 40 ps. Global routing added
1,163 hold buffers after a 4 ps hold margin at the tree stage, which a
larger margin there would move earlier. The lead was closed in run 11, at
30.0 ps at SS on clk_core (block specification, section 8).
