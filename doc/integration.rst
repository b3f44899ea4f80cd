.. ============================================================================
.. integration.rst
.. Notes for chip integration
.. ============================================================================

===========================
Kaval-DTE integration notes
===========================

1 Instances and ring
====================

The cluster carries one Kaval-DTE per core. The register ring runs through
all eight instances on ``clk_ring``. A frame addressed to the n-th node on
the ring carries a hop count of n - 1, so the instances need no strap or
address pin. Each node adds one ``clk_ring`` cycle of latency. Each instance
is given its own ATB_ID by the debug host before ENABLE is set, because all
instances leave reset with the same value (0x10).

2 Clocks and resets
===================

The clocks and resets are listed below with the side where their pins lie.

=========== ===== =========================================================
Pin         Side  Requirement
=========== ===== =========================================================
clk_core    west  900 MHz cluster clock
clk_atb     east  450 MHz from the same PLL, rising edges aligned at the pins
clk_ring    north 100 MHz debug ring clock, asynchronous
scan_clk    north Tester clock, replaces the three above when test_mode is 1
rst_core_n  west  Asynchronous, low for at least 4 clk_atb cycles
rst_atb_n   east  Asynchronous, low for at least 4 clk_atb cycles
rst_ring_n  north Asynchronous, low for at least 4 clk_ring cycles
=========== ===== =========================================================

The cluster balances ``clk_core`` and ``clk_atb`` to the block's pins with
the insertion delays given in the hand-off timing views. Inside the block
the two trees are matched within 40 ps, so the eight instances can be
balanced as one group.

3 Hand-off views
================

The hand-off consists of the GDS, the LEF abstract, Liberty timing views for
modes ``func`` and ``shift`` at the slow, typical and fast corners, the
scan-inserted netlist with the chain order, the extracted SPEF and the SDC of
both modes. ``make handoff`` builds them from a clean checkout.

4 Power
=======

The block has one supply pair, VDD and VSS. Its grid ends in M8 and M9 straps
at the cluster's pitch, where the cluster grid joins it, and signals use M1
to M7 only. The register-file macros are counted at 2.0 mW
(128x64) and 1.5 mW (64x64) in the IR-drop analysis.

5 Test
======

``test_mode`` selects ``scan_clk`` for every register and holds the resets
released. Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, with
``scan_en`` high for shift. The reset synchronisers' first stages are off
the chains.
