.. ============================================================================
.. 05_scan_clk_skew.rst
.. scan_clk skew in shift after the atb_bytes rebuild
.. ============================================================================

===========================================
Run 10 and its rebuild: scan_clk skew
===========================================

The rebuild after the ``atb_bytes`` and ``atb_id`` reset (commit 5167671)
passed the whole sign-off (run 10), but the clock-tree check of the project
failed in shift mode only. The layout of run 9 had met it at 73.5 ps.

.. code-block:: text

   CHECK clock-tree FAIL worst skew 104 ps (scan_clk SS) ...
   scan_clk skew 104 ps at SS (u_buffer_ram.u_high/rclk to
     g_bank[2].u_engine.g_row_group[5].g_row[4].row_region[1]$_DFFE_PP_/CLK)
   scan_clk skew 80 ps at TT (same pair)

Cause
=====

In shift, scan_clk reaches every register through the clock mux of its own
domain, so its skew runs from the earliest sink of any of the three trees to
the latest. The pads on the muxes' scan_clk inputs lined the three trees up
on their register means, and nothing held the extremes. Two of them set the
span. The read clock of the east packet-buffer macro hung on the root net
of the small ``clk_atb`` tree, 63 ps ahead of its register mean at SS,
because that tree has no net near the aim, and its lead was judged at the
macro buffer's output, 10 to 20 ps ahead of the pin. At the late end,
registers behind x1 clock gates in bank engines 2 and 3 lay 42 ps behind
the ``clk_core`` mean. The RTL change moved both by a few cells, which was
enough to cross 80 ps.

Fix
===

The clock-tree stage now works on the extremes, with every figure measured
in the run.

* A clock gate whose registers lie further behind the register mean than
  the earliest register lies ahead of it is sized up one step at a time at
  SS, and a step that gains under 1 ps is taken back (13 gates on
  ``clk_core`` and 2 on ``clk_atb`` in this build).
* Macro clock buffers are legalised before any delay is measured. The
  second round aims with the measured delay from the chosen net to the pin,
  and BUFx2 trims go ahead of a macro buffer while they bring the pin nearer
  its aim.
* The earliest and latest sink of each tree, macro pins included, are
  measured at the slow and the fast corner. The delay of each pad cell is measured
  by one trial insertion (BUFx16f 16.0 and 10.8 ps, BUFx6f 12.8 and 8.2 ps), and every mix of
  the two on each mux is searched for the smallest span over both corners,
  which gives a step finer than either cell. The chosen pads are placed
  and measured, and the choice is repeated until it no longer changes.

The placement estimate gave 63.7 ps at SS against 64.4 ps on the routed
layout, so no later rebalance was needed.

Result
======

Skew and mean insertion in ps, over all sinks with macro clock pins, before
(the layout of run 10, rebuilt unchanged at commit a9b5f93) and after (the
new clock-tree stage, rebuilt from an empty build folder at commit 0204f89),
are below.

========= ===== ====== =========== ========== =========== ==========
Clock     Mode  Corner Skew before Skew after Mean before Mean after
========= ===== ====== =========== ========== =========== ==========
clk_core  func  SS     76.5        64.4       317.1       315.8
clk_core  func  TT     57.9        52.1       240.8       239.8
clk_core  func  FF     54.1        47.4       200.3       199.5
clk_atb   func  SS     75.9        40.5       312.5       320.5
clk_atb   func  TT     53.9        31.1       239.3       246.9
clk_atb   func  FF     42.6        25.8       200.8       208.2
clk_ring  func  SS     6.7         6.7        304.1       304.5
clk_ring  func  TT     5.2         5.1        232.2       232.4
clk_ring  func  FF     5.9         5.9        194.9       195.1
scan_clk  shift SS     104.3       64.4       441.8       424.3
scan_clk  shift TT     80.2        52.1       340.4       326.9
scan_clk  shift FF     68.2        47.4       287.1       275.6
========= ===== ====== =========== ========== =========== ==========

The register-file clock pins now lead the register mean by 32.0 ps on
``clk_core`` and 35.3 ps on ``clk_atb`` at SS, the least being 20.8 ps at
bank 2. A run of ``signoff --only slack,electrical`` on that build passed
(setup +49.9 ps at SS, hold +10.5 ps at FF in shift). The layout stage loads
only the slow and fast libraries, so TT is judged by the check alone. Run
11 gives the figures with the changed RTL (runs/06_run11.rst).
