.. ============================================================================
.. 08_pin_plan.rst
.. Runs 16 and 17: the pin plan and its re-close
.. ============================================================================

=============================================
Runs 16 and 17: the pin plan and its re-close
=============================================

Release 1.0 left the bits of every bus to the pin placer, which set them in
mixed order. The pin plan of the block specification, section 7.3, now
places every pin. The RTL is unchanged. Every build below was made from an
empty build folder with 8 threads, and was judged at placement and global
route against the build of release 1.0 (run 11's layout, rebuilt byte for
byte in run 14) before detailed routing.

Plans at placement
==================

At placement, with ideal clocks and before hold repair, the plans were
compared on the setup slack of the ports and the wire length. The build
of plan A with capture columns was not kept at this stage, so only the
other three are listed below.

================================ =========== =========== ===========
Figure at placement              Release 1.0 A, free     B, columns
================================ =========== =========== ===========
Commit inputs, SS setup (ps)     319.7       336.5       394.9
``atb_ready``, SS setup (ps)     425.3       584.8       512.2
ATB outputs, SS setup (ps)       661.3       704.3       667.6
``ring_in_*``, SS setup (ps)     4634.3      4415.4      4463.9
``ring_out_*``, SS setup (ps)    4905.3      4898.5      4860.6
Signal wire length, HPWL (um)    357,398     351,681     348,626
================================ =========== =========== ===========

Hold at placement carries no clock tree and no repair, so it was judged at
global route only. ``ring_in_*`` lost about 200 ps of its 4.6 ns at
placement because its pins moved from beside the ring node, at the
north-east, to the far west corner.

Plans at global route
=====================

Three plans were built. Plan A put the commit port at seven tracks a pin
(0.336 um) with ``rst_core_n`` and ``clk_core`` among the slots, first with
the placer free (commit 4a228ca) and then with capture columns (commit
d7fc9a7, run 16). Plan B is the reviewed plan at six tracks a pin, with the
core reset and clock north of the commit span (commit e7bbd19, run 17). The
figures at global route are below, from ``make port-report`` and the
hold-share check on each global-route database. Congested cells are the
router's overflow markers before its last passes, and none lay within 12 um
of the west edge in any build.

================================ =========== =========== =========== ===========
Figure at global route           Release 1.0 A, free     A, columns  B, columns
================================ =========== =========== =========== ===========
Commit inputs, SS setup (ps)     194.2       119.2       165.1       116.9
Commit inputs, FF hold (ps)      19.6        65.0        17.2        18.7
``atb_ready``, SS setup (ps)     478.2       345.9       376.4       324.6
ATB outputs, SS setup (ps)       622.3       660.6       664.8       662.4
``ring_in_*``, SS setup (ps)     4412.6      4326.3      4383.3      4319.2
``clk_core`` WNS, SS (ps)        +10.5       +96.8       +30.7       +79.0
Hold buffers, share of area      2.86%       2.95%       3.47%       2.75%
Hold buffers on ports            0.87%       0.65%       0.93%       0.96%
Signal wire length, HPWL (um)    361,081     366,713     363,405     356,790
Congested cells                  144         1,027       84          48
================================ =========== =========== =========== ===========

With the commit pins in slot order and the placer free, some capture
registers stood up to 114 um from their pins (``cmt_valid[0]`` and
``cmt_store[0]`` in slot 0 had registers at y 117 um), drawn toward the C1
logic of other slots, and the congested cells over the table columns rose
from 144 to 1,027. Holding each slot's capture registers to a column behind
its pins brought the mean distance from 15.6 to 5.5 um, the congested
cells to 84 and the commit setup slack back to 165 ps. The registers at
the pins need more hold delay, which raised the hold buffers charged to
ports from 0.65% to 0.93%, against 0.87% for release 1.0. Plan B kept the
columns, and gave the lowest wire length, congestion and hold-buffer share
of all four.

The worst commit path in every plan is a valid bit to the clock gate of
the capture registers. The gate's enable is the OR of the four valid bits,
which the slot order puts 95 um apart, and the gate's clock pin lies ahead
of the register tree. Hold repair made each valid bit's port buffer an
HB1xp67 delay cell, which then drives the long wire. The path keeps 117 ps
at global route and 199 ps on the final layout, so it was left as it is.

Review of the plan
==================

The independent review of plan A (design review, section 6) found the core
clock and reset inside the span that the load-store unit abuts, where only
that unit could reach them (finding 38). Plan B moved them north of the
span. Run 16, the whole sign-off of plan A, had ended SIGNOFF PASS with
setup +36.3 ps and hold +8.0 ps, and was set aside for that reason.

Result
======

Run 17 is the whole sign-off of plan B, in modes ``func`` and ``shift``. It
ended SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt,
levels, faults and record not applicable, and every project check passed on
the same build (``make own-checks``).

.. code-block:: text

   PASS  slack        39 of 39 items passed
           setup/func/SS 0.11148 ns, u_delay_line.g_stage[2].g_holder.holder_q[6]
             to u_holder_delta.record_q[44]
           hold/func/FF 0.011756 ns, u_delay_line.g_stage[0].slot_q[266]
             to u_delay_line.g_stage[1].slot_q[266]
   PASS  ir           drop/VDD 2.1533 %, drop/VSS 2.4917 % (at most 3)
   PASS  mutants      93.333 % (at least 85), 28 of 30 caught; control 20 of 20
   SIGNOFF PASS kaval_dte: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

   CHECK hold-share PASS 2.75% of standard-cell area (2775 buffers, 197.2
     of 7163.1 um2), limit 8%: macro inputs 0.48% (470), ports 0.96% (845),
     core/ATB crossings 0.00% (3), shift paths 0.16% (182), clk_ring
     crossings 0.20% (183), within a domain 0.96% (1092)
   CHECK clock-tree PASS worst skew 65 ps (clk_core SS), clk_core/clk_atb
     mean insertion SS 304/302, TT 230/232, FF 191/195 ps, worst gap 4 ps (FF)
   CHECK idle-power PASS idle 1.345 mW is 8.2% of full load 16.451 mW
   CHECK slvt-share PASS 5.9% SLVT (3035 of 51655 cells), limit 28%
   CHECK utilisation PASS final 59.1%, start 55.0% (target 54%)

The worst paths through the port registers are below, from flat timing of
the final netlist and SPEF with the hand-off SDC of mode ``func`` (slack,
start, end).

.. code-block:: text

   SS setup  +198.6 ps  cmt_valid[1]              -> u_capture.u_data_gate.u_icg (enable)
   FF hold    +34.1 ps  cmt_valid[0]              -> u_capture.valid_q[0]
   SS setup  +369.3 ps  atb_ready                 -> u_atb_master.atb_data[3]
   FF hold    +32.5 ps  atb_ready                 -> u_atb_master.beat_valid
   SS setup  +671.7 ps  u_atb_master.atb_data[40] -> atb_data[40]
   FF hold    +55.7 ps  u_atb_master.atb_id[2]    -> atb_id[2]
   SS setup +4396.0 ps  ring_in_data[0]           -> u_ring_node.data_shift[2]
   FF hold    +22.1 ps  ring_in_data[1]           -> u_ring_node.register_address[1]
   SS setup +4871.8 ps  u_ring_reset.reset_n      -> ring_out_frame
   FF hold    +68.1 ps  u_ring_node.ring_out_data[3] -> ring_out_data[3]

The figures of run 11 and run 17 are below.

============================== ================= =================
Figure                         Run 11            Run 17
============================== ================= =================
Setup WNS, SS                  +32.8 ps          +111.5 ps
Hold WNS, FF                   +12.1 ps          +11.8 ps
Worst skew, any clock          66 ps             65 ps
Mean insertion, core/ATB, SS   297 / 291 ps      304 / 302 ps
Hold-buffer share              3.38%             2.75%
Hold buffers on ports          0.92%             0.96%
Idle power share               8.9%              8.2%
SLVT share                     5.9%              5.9%
IR drop VDD, VSS               2.15%, 2.49%      2.15%, 2.49%
Wire length (sign-off)         432,691 um        413,127 um
Placed instances               52,751            51,664
Cell area                      7,276 um2         7,163 um2
Final utilisation              59.8%             59.1%
============================== ================= =================

Setup at SS rose by 79 ps. The worst path is still run 11's second worst,
the holder delta from its E4 delay-line register to the E5 record register,
and the flow's own estimate at global route had already read +79.0 ps
against +10.5 ps in run 11. Why the placement gave that path more room was
not traced. The ECO round inserted no hold buffers, where run 11's had
inserted 605 for two endpoints, which accounts for most of the smaller
cell area.

.. image:: ../doc/layout.png
   :width: 280

Not checked
===========

Macro timing rests on typical-only register-file views with a 10% derate,
so every slack through a register file is an estimate. The DRC deck ran on
36 of the die's 176 windows, as the command draws them. The router's one
marker between the two packet-buffer macros' M4 obstructions stands as in
every build since run 8 (runs/02_first_route.rst). The capture columns were
not tried at other densities, and plan B was not built without them.
