.. ============================================================================
.. 06_run11.rst
.. Run 11: rebuild after the conflicted-slot base change
.. ============================================================================

=====================================================
Run 11: rebuild after the conflicted-slot base change
=====================================================

Run 11 is the whole sign-off, in modes ``func`` and ``shift``, of a rebuild
from an empty build folder at commit 6782039, with 8 threads. It is the
first layout of the RTL changed after freeze by design review findings 31
and 33 (whole-index holder base and holder form of the delta record) and by
the packer's overflow count, which the bench run ``rate`` found counting
groups dropped after a resume request. The flow carries the scan_clk balance
on each tree's extremes (runs/05_scan_clk_skew.rst) and, new in this run, macro clock
trims in the ECO stage.

Skew on the first layout of the new RTL
=======================================

The first build of the new RTL, without the ECO trims, passed the clock-tree
check by 0.2 ps.

.. code-block:: text

   CHECK clock-tree PASS worst skew 80 ps (clk_core SS) ...
   clk_core ss func 10463 sinks, mean 297.3, min 245.6, max 325.4, skew 79.8
     earliest g_bank[5].u_engine.u_table_ram.u_macro/rclk
     latest   u_return_xbar.slot_results[44]$_DFF_P_/CLK

The clock-tree stage had aimed bank 5's clock pins 38.3 ps ahead of the
register mean, within a trim of the 30 ps aim, but on the routed wires they
led by 51.8 ps. The macro buffers hang on trunk nets, whose wide routes are
faster than the placement estimate the stage aims with, so the error is one
of sign and grows with the distance from the trunk. The ECO stage now
measures each macro clock pin's lead on the extracted wires and puts the
nearest whole number of BUFx2 trims (18.4 ps each, measured by one trial insertion)
ahead of its buffer. Banks 0 and 5 got one trim each. The skew before and
after the trims is below.

================== ====================== ==========
Figure             First build, no trims  Run 11
================== ====================== ==========
Skew clk_core, SS  79.8 ps                66.2 ps
Skew scan_clk, SS  79.8 ps                66.3 ps
Skew clk_core, FF  53.5 ps                49.6 ps
================== ====================== ==========

The lead of each pin after its trim was not measured on its own. The
largest lead left at SS is 38.1 ps, at bank 1's read clock, which took no
trim.

Result
======

The run ended SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable. Every project check passed
on the same build (``make own-checks``).

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 2.1527 % (at most 3), 15.1 mV at u_buffer_ram.u_high
           drop/VSS: 2.494 % (at most 3), 17.5 mV at u_buffer_ram.u_high
   PASS  mutants      93.333 % (at least 85), 28 of 30 caught; control 20 of 20
   SIGNOFF PASS kaval_dte: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

   CHECK hold-share PASS 3.38% of standard-cell area (3474 buffers, 246.0
     of 7275.8 um2), limit 8%: macro inputs 0.57% (567), ports 0.92% (781),
     core/ATB crossings 0.01% (13), shift paths 0.38% (471), clk_ring
     crossings 0.22% (210), within a domain 1.27% (1432)
   CHECK clock-tree PASS worst skew 66 ps (clk_core SS), clk_core/clk_atb
     mean insertion SS 297/291, TT 224/222, FF 185/186 ps, worst gap 6 ps
   CHECK idle-power PASS idle 1.533 mW is 8.9% of full load 17.185 mW
   CHECK slvt-share PASS 5.9% SLVT (3112 of 52742 cells), limit 28%
   CHECK utilisation PASS final 59.8%, start 55.0% (target 54%)

The worst setup paths at SS of ``clk_core`` and ``clk_atb``, and the worst
hold path at FF of each mode, are below (slack, start, end).

.. code-block:: text

   func  SS setup clk_core   +32.8 ps  g_bank[5].u_engine.u_table_ram.u_macro
                                       -> g_bank[5].u_engine.result_predicted_low[38]
   func  SS setup clk_core   +38.9 ps  u_delay_line.g_stage[2].g_holder.holder_q[6]
                                       -> u_holder_delta.record_q[43]
   func  SS setup clk_core   +39.1 ps  g_bank[5].u_engine.u_table_ram.u_macro
                                       -> g_bank[5].u_engine.result_predicted_low[39]
   func  SS setup clk_atb   +377.6 ps  u_core_reset.reset_n -> u_atb_master.u_beat_gate.u_icg
   func  SS setup clk_atb   +387.9 ps  u_core_reset.reset_n -> u_atb_master.atb_data[7]
   func  SS setup clk_atb   +388.4 ps  u_core_reset.reset_n -> u_atb_master.atb_data[9]
   func  FF hold  clk_core   +15.5 ps  g_bank[3].u_engine.previous_entry[61]
                                       -> g_bank[3].u_engine.previous_entry[59]
   shift FF hold  scan_clk   +12.1 ps  u_status_snapshot.status_lost_ops[0]
                                       -> u_ring_node.lost_ops[0]

The table read of bank 5 and the new holder delta, from the E4 delay-line
register through a 48-bit subtract to its E5 register, are the two worst
``clk_core`` paths. The holder form added 1,388 cells and 81 flip-flops at
synthesis, and placed instances rose from 50,327 (run 10) to 52,751.

The figures before and after are below, run 10 on the frozen RTL and flow
against run 11.

======================== ============== ==============
Figure                   Run 10         Run 11
======================== ============== ==============
Setup WNS, SS            +62 ps         +32.8 ps
Hold WNS, FF             +10.5 ps       +12.1 ps
Worst skew, any clock    104 ps         66 ps
Hold-buffer share        3.30%          3.38%
Idle power share         9.1%           8.9%
SLVT share               3.7%           5.9%
IR drop VDD, VSS         2.15%, 2.48%   2.15%, 2.49%
Placed instances         50,327         52,751
Cell area                7,059 um2      7,276 um2
======================== ============== ==============

Macro timing rests on typical-only register-file views with a 10% derate,
so every slack through a register file is an estimate. The DRC deck ran on
36 of the die's 176 windows, as the command draws them.
