.. ============================================================================
.. 03_ir_drop.rst
.. Static IR drop at the packet buffer
.. ============================================================================

=====================================
Runs 8 and 9: static IR drop
=====================================

The first whole sign-off run (run 8, commit 41bd410) passed every check
but the static IR drop, which missed the 3% limit at the east packet-buffer
macro.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 615 s
           fail drop/VDD: 5.6816 % (at most 3), 39.8 mV at u_buffer_ram.u_high (104.306, 15.024)
           fail drop/VSS: 5.2319 % (at most 3), 36.6 mV at u_buffer_ram.u_high (104.306, 15.024)

Cause
=====

The resistor network of the run was solved again by layer. Half of the
39.8 mV built up on M9 between the feed point at (92.08, 10.8) and the next
M8 crossing 16.5 um north of it, because the analysis joins an M9 strap to
the grid only at M8 via arrays, and the M8 straps were offset away from the
feed rows. Nothing above M6 reached the packet buffer: M8 and M7 ended west
of it, so its 7.5 mA crossed to the west on six M6 straps. The macro's own
M4 pins were well reached (1.3 mV through M5).

Fix
===

The M8 straps now start with VDD on the feed rows at the layer's full width
of 2.0 um, and VSS 3 um above, at the same 21.6 um pitch. The packet-buffer
macros get a grid of their own with M7 straps joined to M6 and to M8, which
now runs over both macros. The source points stay at the cluster pitch.

Result
======

The drops before and after are below.

========== ================ ================
Rail       run 8 (41bd410)  run 9 (bf66788)
========== ================ ================
VDD        5.68%, 39.8 mV   2.14%, 15.0 mV
VSS        5.23%, 36.6 mV   2.48%, 17.4 mV
========== ================ ================

The whole run 9 then ended SIGNOFF PASS, with setup +56 ps at SS and
hold +5.4 ps at FF. The worst point is still at the packet buffer, about
0.5% under the limit. The east 16.7 um of the die (15.6 um of the core)
has no M9.
