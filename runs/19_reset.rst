.. ============================================================================
.. 19_reset.rst
.. Runs 116 to 127: the reset fixes on both levels
.. ============================================================================

==============================================
Runs 116 to 127: reset fixes laid out anew
==============================================

Releases 2.3 and 3.3 mend two faults that showed at the ports when resets
overlap, in the RTL of ``kaval_dte`` that both levels share, and lay both
levels out anew from one commit. Neither fault touched the locked bench's
runs, so the locked bench, its models and the reference model are
unchanged, and three directed benches were added beside it.

Faults and fixes
================

A core or ATB reset released while ``clk_ring`` was in reset took the
configuration that the ring had held before its own reset. The
configuration sink left reset with its request high, and the ring's
acknowledge was still high from the last handshake, since the ring clears
it only through its registered logic reset, at the second ``clk_ring`` edge
after ``rst_ring_n`` falls. The sink captured ENABLE 1 with the old filter,
or ATB_ID 0x40 on the ATB side, and beats left while ``rst_ring_n`` was
low (interface, sections 1.2, 2.2 and 3.1). The sink now leaves reset
with its request low. A quarter-ns sweep then found the same fault where
the domain's reset falls before a ``clk_ring`` edge and ``rst_ring_n``
after it: the domain left reset before the ring's first edge after its
fall, where the ring, its logic reset one edge behind the pin, loaded the
old word and raised the acknowledge. The ring's configuration source now
gates its load and its acknowledge with the ring's port gate, which falls
with the pin. Two settle flops that the sink held for a while (commit
6c075f9) were taken out again once the gate stood, since they covered
only a domain whose reset had ended before the ring's began. The status
snapshot needs no change: its core side takes no reset, and the ring
raises its request only after it has seen the acknowledge low.

An ATB reset while a resume mark was pending gave two syncs. The filter
keeps a pending mark through the ATB reset, the first traced group after
it took the mark, and the packer, back in its drop state, asked again
once the reset ended, so a second group was marked and both were
appended (interface, section 5.3). The packer now keeps one resume
request outstanding, across ATB resets, until a chunk with the resume mark
arrives, and asks again only when none is outstanding or the marked chunk
arrives while it still drops.

Directed benches
================

Each bench compiles ``kaval_dte`` at 7 banks and ``kaval_dte_b12`` at 12
on one ring with one commit bus, so both cells take the same stimulus
(block specification, section 9). Their CHECK lines on the RTL before the
fix (commit aeaf9c5), on the sink's request low with its settle flops and
no gate at the ring (commit 6c075f9), which the 46 rounds in whole ns
passed and the fine sweep failed, and on the release's RTL:

================ ========================== ========================== =====================
Bench            RTL before the fix         Sink request low only      RTL of the release
                 (aeaf9c5)                  (6c075f9)
================ ========================== ========================== =====================
reset-ring-core  FAIL both cells, 11 of 46  FAIL both cells, 16 of      PASS, 1,486 rounds
                 rounds                     1,486 rounds
reset-ring-atb   FAIL both cells, beats     FAIL both cells, 1 of       PASS, 1,486 rounds
                 with ATB_ID 0x40           1,486 rounds
reset-atb-resume FAIL both cells, two       PASS, 42 rounds             PASS, 42 rounds
                 syncs
================ ========================== ========================== =====================

The first ring benches ran 46 rounds in whole ns with both falls in one
``clk_ring`` cycle, and the sink fix alone passed them. The fine sweep
(1,440 more rounds: six pairings of the two falls, four reset lengths,
every step of the handshake and 40 places of the first fall a quarter ns
apart) found the ring-edge case above. The probes run the benches on a
copy of the RTL with one fault patch each, in CI: ``config_stale_ack``
(the sink's request high out of reset) and ``config_source_ungated``
(the ring's load and acknowledge without the gate) fail both ring benches
on both cells, and ``resume_request_each`` (a request at every resume)
fails reset-atb-resume on both cells.

Layout
======

The new netlists drew new layouts, and three faults of the flow showed on
them, each fixed in the flow for the next run.

Clock trunks round a macro column. On the derivative (run 119) the
``clk_core`` tree came out of global routing 140 ps later than the tree
stage had built it: mean 461 ps against 320 ps at SS, the latest register
650 ps, skew 364 ps. The routed repair could not win it back (hold
-48.2 ps on the flow's parasitics after 1,430 hold cells, with no room
left in the rows, and setup +14.5 ps). The root net behind the clock mux,
from the west edge to branches just east of the east macro column, had
81 fF of wire against 38 fF estimated and 213 ps from root buffer to
branch. Its guides ran round the column's north end. With the trunk rule
taken off, the same route crossed the column on M6 (333 um of guides
against 511 to 557 um), and with infinite capacity it crossed with the
rule too, so the rule's double spacing found no way over the column. A
greatest length on the trunks (the router's own option) left the route
as it was. The route hook now routes once as a trial, and the trunks
whose guides run more than half again their pins' span plus 20 um take
the default rule (61 of 295 on the derivative, 33 of 478 on the seven-bank
level, which had shown the same lateness in a trial: latest register
488 ps against 348 ps at the tree stage). Both levels now route with the
hook.

A macro clock buffer round its column. On the seven-bank level (run 118)
the project's clock-tree check failed one pin: bank 2's read clock came
14.6 ps after the register mean, against a lead of 0 to 60 ps, with a
slew of 111 ps. The legaliser had moved the pin's buffer and gate from the
pin on column A's west edge to sites north of column B, 28 um away, and
the read-clock wire ran 122 um round the column. The tree stage now sets
a macro clock buffer or gate that the legaliser leaves more than 10 um
from its pin on free rows beside the pin's edge, held there while the
cells around it make room (20 cells). The derivative met every lead with
the legaliser's places and leaves the setting empty.

Stale figures in the routed repair. On the derivative with the hook
(run 120) sign-off failed only its hold goal: +2.6 ps at FF into bank 9's
table read address, against +6.9 ps. The routed repair had measured hold
once, before the balance pads took it from 12.0 ps to 2.3 ps, and decided
on 12.0 ps that no repair was needed. It now measures again after the
pads. That run's layout (run 122) then failed sign-off's slew check on
two pins, 323 ps and 321.8 ps at SS against 320 ps, on a hold cell's
output, where the slew rounds had counted none over. The rounds now aim
at 304 ps, 5% under the limit (36 pins in one round on run 123). Run
123 passed sign-off, but the project's clock-tree check read 83 ps of
``clk_core`` skew at SS against 80 ps, from bank 4's read clock to bank
7's ``previous_entry`` registers: the pin led its capture registers by
36.4 ps, so the aim at 30 ps gave it no trim, and the repair's rule that
holds read pins within 70 ps of the latest register only limited the
taking out of trims. A read port further than that before the latest
register is now trimmed toward it while its loop keeps the floor of
45 ps: bank 4's took one trim (its loop had 84.3 ps), and the flow's own
skew after fill went from 82.6 to 67.9 ps.

Runs
====

Runs 116 to 119 were ``make signoff`` in fresh clones of the commits
named. Runs 116 and 117 were stopped by hand once the fine sweep had
failed their RTL, and run 119's sign-off was stopped once its flow
figures were read. Runs 120 to 123 judged one level each in a clone of
the commit named, with the record written, after the flow built it. Run
120's layout was built from run 119's tree-stage database with the hook
added, and a rebuild from the floorplan at the next commit (run 122) gave
the same placement, tree, global route and routed DEFs byte for byte.

==== ======= ===== ============================== =========================================
Run  Commit  Level Result                         Read
==== ======= ===== ============================== =========================================
116  e06aaad 7     stopped (RTL superseded)       setup +26.5 ps, hold +13.4 ps from the
                                                  timing reports
117  e06aaad 12    stopped (RTL superseded)       setup +56.5 ps, hold +10.1 ps from the
                                                  timing reports
118  744c327 7     SIGNOFF PASS, 30 passed;       bank 2's read clock 14.6 ps after the
                   clock-tree check FAIL          register mean; setup +33.0 ps, hold
                                                  +11.1 ps
119  744c327 12    stopped after the flow         tree 140 ps late after global routing;
                                                  flow setup +14.5 ps, hold -48.2 ps
120  2a6e2d0 12    SIGNOFF FAIL (goals)           hold +2.6 ps at FF (goal +6.9 ps); setup
                                                  +56.6 ps
121  33f5ed9 7     SIGNOFF PASS, 29 passed        every project check passes; setup
                   (record written)               +49.5 ps, hold +11.7 ps
122  4089772 12    stopped at electrical FAIL     slew 323 ps at SS (limit 320 ps)
123  b774eec 12    SIGNOFF PASS, 29 passed        clock-tree check FAIL, skew 83 ps at SS,
                   (record written)               the checks after it not run; setup
                                                  +56.5 ps, hold +9.8 ps
==== ======= ===== ============================== =========================================

Release run
===========

Runs 124 and 125 are one ``make signoff`` in a fresh clone of 420afef
with an empty build folder and HOME, both levels side by side with the
flow's threads and the command's cores pinned at 8 each, and CI's run
sharing the machine for its first 14 minutes. It rebuilt run 121's final
DEF byte for byte (b989bd17f0751ed41d7a38a745816437) and, for the
derivative, the DEF of the trial of the read-port trim
(03f896144533cc95c093dd3c46ae130c), ended SIGNOFF PASS with 30 checks
passed on each configuration, the record among them, passed every
project check, the power breakdown on both levels and the check of both
hand-offs together, and exited 0 after 71 minutes. Runs 126 and 127
applied the release bars (``signoff run --release``) to those builds:
both ended SIGNOFF PASS with 30 checks passed. CI (``.ci/run`` in a fresh clone with an empty HOME) passed 20 of
20 steps in 14 minutes 18 seconds at 420afef.

================================ ===================== =====================
Figure                           Release 2.3 (run 124) Release 3.3 (run 125)
================================ ===================== =====================
Final DEF                        b989bd17f0751ed4...   03f896144533cc95...
Setup at SS, sign-off            +49.5 ps              +56.2 ps
Hold, sign-off                   +11.7 ps (FF)         +9.6 ps (FF)
Table loop, worst bank at SS     +42.0 ps (bank 4)     +49.3 ps (bank 5)
Skew; mean ``clk_core`` /        69 ps; 312 / 323 ps   68 ps; 328 / 310 ps
``clk_atb`` at SS
Macro pin lead at SS             7 to 36 ps            1 to 41 ps
Hold buffers, share of cell area 2.21%                 2.46%
Idle share; SLVT share           8.0%; 8.2%            12.9%; 12.2%
Static IR drop, worse rail       1.33%                 1.24%
Full-load power                  50.06 mW              61.73 mW
Global-route edges over          2,306                 722
adjusted capacity
Trunks off the trunk rule        33 of 478             61 of 295
Placed instances; cell area      54,047; 7,352.5 um2   72,260; 9,789.4 um2
Wire length                      440,087 um            661,510 um
================================ ===================== =====================

The verdicts of the release run and the release bars, as printed:

.. code-block:: text

   SIGNOFF PASS kaval_dte_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS kaval_dte_1g_b12: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   CHECK table-loop PASS 12 banks, worst bank 5 at +49.3 ps, floor +40.0 ps at SS
   CHECK clock-tree PASS worst skew 68 ps (clk_core SS), clk_core/clk_atb mean insertion SS 328/310
   CHECK clock-tree PASS worst skew 69 ps (clk_core SS), clk_core/clk_atb mean insertion SS 312/323
   CHECK loop-hold-cells PASS 12 banks, 6130 cells in the loop cones, none a hold cell or a delay cell
   CHECK handoff-cells PASS 0 shared cells differ, each level's Liberty, SPEF and SDC name its own cell alone
   signoff: exit 0

Two mutants survive the command's mutant check at both counts, as
before: survivor 8 (``dte_packer.sv`` line 177, a byte-enable distance
bit) and survivor 18 (``dte_config_sink.sv`` line 58, the configuration
gate's reset term). The check runs the locked bench alone. Survivor 18
fails both ring benches on both cells (tried once on a copy of this RTL),
since without the reset term a core or ATB reset inside a ring reset
keeps the old configuration. The clock tree of the derivative after the
release is drawn in ``runs/19_clock_tree_b12.png``.

Not done
========

* The directed benches and their probes run in CI and in ``make``, but
  not in the sign-off command's bench, mutant or fault checks, whose bench
  is locked.
* The flush coverage (16 cycles) and duration (42 and 40 ``clk_atb``
  cycles) that the interface now gives were checked by reading the RTL;
  no bench measures them.
* Each mend of the flow was found on one layout. The trunk hook's trial
  route puts some trunks on the default rule, against the plan's wide,
  double-spaced trunks.
* Release 2.3's worst table loop keeps +42.0 ps on the check, 2 ps over
  its floor; release 2.2 kept +57.6 ps.
* Global-route edges over the adjusted capacity rose on the seven-bank
  level from 1,390 (release 2.2) to 2,306, all with free tracks; run
  118, routed without the hook, had 2,069.
* Run 123's project checks after the clock-tree check did not run, since
  its build was reused for the next trial.
