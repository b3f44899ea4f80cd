.. ============================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ============================================================================

=============
Design review
=============

1 First review of the plan
==========================

The plan was reviewed independently before design work, from the
requirements and the plan alone. Each finding was fixed
in the plan before the RTL was written. The last column names the bench run
(``+test=NAME``) or the flow run or check that covers it.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 1
     - Sync missed the bypass registers and the pending write, so the group after a sync was sent as predicted from a stale entry that the decoder had cleared.
     - high
     - The sync boundary travels with the marked group. At C2 it clears the valid bits, empties both bypass registers and cancels the pending valid sets, and a clear wins over a set.
     - sync
   * - 2
     - Overflow recovery never settled: cold groups of 25 B against 16 B in and 4 B out re-overflowed, and a loop of 12 or more PCs never predicted.
     - high
     - Tag misses are sent as deltas from a previous traced address, staging is sized for the burst, and dropping lasts until the buffer is nearly empty.
     - overflow, sync
   * - 3
     - The decoder could not realign operations with PCs after dropped groups.
     - high
     - The overflow packet carries the dropped count and the sync carries the operation number.
     - overflow
   * - 4
     - One upper-byte register failed stack and heap loops.
     - medium
     - Four region registers are allocated in C1 from the addresses alone.
     - table
   * - 5
     - The first index aliased for 6, 10 and 12 banks.
     - medium
     - The bank is w[15:0] mod NUM_BANKS, with row and tag from the quotient.
     - table
   * - 6
     - A reset of one domain left the pointers and the configuration inconsistent.
     - high
     - Registered resets cross as timed paths, the pointers are set equal, and the configuration handshake repeats without end.
     - reset_alone, reset_min
   * - 7
     - Ports accepted transfers while their logic was in reset.
     - medium
     - The synchronisers assert asynchronously and gate the ports.
     - reset_alone, reset_min
   * - 8
     - The lost-operation count could not cross as a toggle with held data.
     - medium
     - A snapshot by request and acknowledge into a hold register.
     - overflow
   * - 9
     - Sizing could push NUM_BANKS past what the floorplan holds.
     - high
     - Columns of at most four macros by rule, checked in CI.
     - CI floorplan check
   * - 10
     - The bank channel was overfilled.
     - high
     - Columns back to back with the engines on both outer sides, and the density per region checked.
     - CI floorplan check
   * - 11
     - Hold buffers exceeded 8% of cell area on the plan's own figures.
     - high
     - Early macro clocks, HB cells for hold only, and chains ordered by clock-gate group.
     - hold-share check (3.38% in run 11)
   * - 12
     - The loop budget left out skew and clock-path OCV.
     - medium
     - The 722 ps budget is carried in the specification.
     - bank engine synthesis, sign-off setup at SS

2 Review of the changed plan
============================

The trace format, region rule, sync marking and reset handling were changed
from the first plan before the RTL was written. Cases were then worked
through independently, from the requirements and the changed plan.

The findings and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 13
     - After a reset of clk_atb or clk_ring, beats left with the reset ATB_ID, which is another core's ID.
     - high
     - The ATB side sends nothing after its reset until it holds the configuration, and takes a new ATB_ID only with an empty buffer.
     - reset_alone, config
   * - 14
     - A stack and heap loop overflowed staging in the fourth group after every sync, because tag misses took deltas across regions, and 80% of operations were lost.
     - high
     - Partly fixed. A region's last address as the base was tried and withdrawn, because the decoder cannot know an address's region before decoding it. Tag misses now take the previous address of the same kind (load or store). A cold loop whose loads alternate between distant regions still sends long records, and staging overflows on it. Listed as a weakness. The bench measures 32 B a carried group and 87% of operations lost on such a loop.
     - table, workload, rate (region alternate phase)
   * - 15
     - Half the buffer at resume was less than a 256-PC loop's warm-up, and the default sync interval of 256 overflowed it.
     - high
     - Resume at 4 words or fewer, SYNC_INTERVAL resets to 1024, and the working-set limit is stated.
     - overflow
   * - 16
     - A sync clear on the C2 edge let two older writes land after it.
     - medium
     - The marked group's lookup sees every entry invalid, and the valid sets of both groups still in flight are cancelled.
     - sync
   * - 17
     - A decoder could read a sync after a cut group as record data.
     - medium
     - The decoder looks ahead for the sync opening and discards a cut group.
     - reset_min
   * - 18
     - A copy loop with two iterations per group sent conflicted slots as 3-byte deltas across arrays.
     - medium
     - The base of a conflicted slot is the slot that holds the same bank.
     - table
   * - 19
     - A reset during a flush left atb_afready undefined.
     - medium
     - A core reset completes the flush, and an ATB reset ends it.
     - reset_alone
   * - 20
     - After an ATB reset the stream started with an overflow packet, whose zeros broke the zero-run bound.
     - low
     - No overflow packet after a reset, and discarded bytes are not counted.
     - reset_alone, reset_min
   * - 21
     - The overflow count left out groups dropped after the resume request.
     - low
     - The count covers drops up to the resume, and the sync's operation number places the decoder.
     - overflow
   * - 22
     - The held beat on a core reset depended on the reset's phase.
     - low
     - The rule is stated against the first clk_atb edge that sees the core logic reset.
     - reset_alone
   * - 23
     - A short core reset during a snapshot could mix hold values.
     - low
     - A core reset leaves the hold register and its acknowledge alone.
     - overflow
   * - 24
     - ENABLE off and on within one handshake period was never seen.
     - low
     - An epoch bit toggles with each enabling write.
     - config
   * - 25
     - The macro clock could not both share the engine's leaf and be one level early.
     - low
     - Macro clocks one tree level early, with no shared leaf.
     - clock-tree check, with a lead of 30.0 ps at SS on clk_core in run 11 after ECO trims on the routed wires

The cases found sound include the
zero-run bound of the stream, the absence of a false sync in normal traffic,
the chunk and staging sizes, the region rule across syncs and conflicts,
dropped groups, both bypass levels, the table-loop budget, the outline and
pin counts, and the configuration handshake under a core reset.

Finding 14's first fix, a region's last address as the base, was found
wrong by the testbench before the RTL froze: about 6% of cold records fitted
more than one base. It was replaced by the previous address of each kind.

3 Cases from a second reading of the plan
=========================================

Five further cases were raised by reading the plan and the requirements.
Each was checked against the design as built.

The cases and their outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Case
     - Severity
     - Fix or outcome
     - Covered by
   * - 26
     - A sync marked in C2 came after C1 had matched the group's upper byte against the old region registers.
     - high
     - Handled by design. The sync is marked in C1 before the region lookup and travels with the group.
     - table (a group after a sync whose byte sat in R1)
   * - 27
     - An address could load its own upper byte into a region register and then count as predicted.
     - high
     - Handled by design. A hit needs the region to match before the operation's own replacement.
     - table (a register replaced under its own entry)
   * - 28
     - A core reset withdrew an offered ATB beat and reached clk_atb flip-flops asynchronously.
     - high
     - Handled by design. Resets cross only as registered signals, and an offered beat is held until accepted.
     - reset_alone, reset_min
   * - 29
     - After a one-domain reset the decoder could not find the sync or its place in the operation sequence.
     - high
     - Handled by design. The sync opening cannot occur elsewhere, and the sync carries the operation number.
     - reset_min
   * - 30
     - Trace never resumed after overflow with a partial word left in staging.
     - high
     - Handled by design. Resuming needs fewer than 16 bytes in staging, and the overflow packet follows them.
     - overflow

4 Review of the changed miss base
=================================

The base of a tag miss was changed to the previous address of the same kind
after the RTL was written. Cases were worked by hand, independently, from
the requirements and the interface, with no simulation. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 31
     - A loop whose store shares a bank with an unrelated heap load (PC 0x1000 and 0x101C with 7 banks) takes the load's address as the store's base, sends a 6-byte long record each group, 7 B against 4 B drained, and overflows after about 360 groups and after every resume.
     - high
     - Fixed after freeze. The holder's address is the base only when bank, row and tag match, and otherwise the previous address of the same kind, or the holder form of finding 33 where that is shorter. The loop sends 2 B a group.
     - conflict (conflict loop phase)
   * - 32
     - The interface's sync rule and the specification's stage table still named one previous address, against two in the base rule.
     - low
     - Fixed in both documents.
     - text

The cases found sound include the decoder's knowledge of every base, three
slots on one bank, a load conflicted with a store, every kind of sync,
dropped groups, resets, the zero-run bound, copy loops with one or two
iterations per group, and pointer chasing.

5 Review of the conflicted-slot base
====================================

The fix of finding 31 was reviewed in the same way, from the requirements,
the plan and the changed rule alone, with cases worked by hand at 7 and 8
banks. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 33
     - A conflicted slot whose index differs from the holder's lost the holder as its base, even where both touch one datum through two PCs. An unrolled loop over two arrays 1 MB apart (loads at 0x1000, 0x1004, 0x101C and 0x1020) went from 3 B to 7 B a group, and a 256-bin histogram read-modify-write from 3.97 B to 4.90 B.
     - high
     - Fixed. Such a slot also has the holder's address as a base and sends the holder form (length code 6 or 7, 1 or 2 bytes) when that record is shorter.
     - conflict (unrolled pair and histogram phases)
   * - 34
     - The previous address of the same kind is not the slot's own stream. A heap load with a stack reload on one bank, or a loop with a second store between two instances, still sends a long record and 7 B a group.
     - medium
     - Open, listed as a weakness. A per-bank entry of the last conflicted index and address in C1 would cure it, at about 430 flip-flops and a new one-cycle loop, and is not taken after freeze.
     - rate (stack reload phase, 7.09 B a group, 43% lost)
   * - 35
     - PCs that differ but give one bank, row and tag (0x1000 and 0x41000, or 0x0E00 and 0x38000 at 7 banks) pass the index compare and take an unrelated holder's address.
     - low
     - Stated in the interface, where aliases count as one entry. No worse than before the change.
     - conflict (alias group phase)
   * - 36
     - The interface gave the decoder no way to know ``NUM_BANKS``, on which every conflict depends.
     - low
     - Fixed in the interface, which gives the built value of 7 as a decoder input.
     - text
   * - 37
     - The sustained rate holds only with ``atb_ready`` at 1, and the space free at a resume is about 1,000 B, not 1,088 B.
     - low
     - Fixed in the interface, with the rate under a funnel's share of cycles.
     - text

The cases found sound include the motivating loop (7 B down to 2 B a group),
copy loops with one and two iterations per group, three and four slots on
one bank, a load and a store on one PC, the marked group, dropped groups and
resume, the sync-finding bound, gather and pointer-chase loops, and the
figures of the sustained rate.

6 Review of the pin plan
========================

The pin plan of the block specification, section 7.3, was reviewed
independently from the requirements, the plan and the specification's
clock and floorplan sections, by working its counts, offsets and cases by
hand. The plan under review had ``clk_core`` and ``rst_core_n`` among the
commit pins at a pitch of 0.336 um. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 38
     - ``clk_core`` (y 115.020) and ``rst_core_n`` (y 73.356) stood inside the span that the load-store unit abuts, 1.344 and 0.336 um from commit pins. An abutted M4 pin can be met only by a pin of the neighbour at the same place, so the cluster could reach them only through the load-store unit, whose delay would then enter the ``clk_core`` and ``clk_atb`` edge alignment.
     - high
     - Fixed. Six tracks a pin (0.288 um) put the commit span on y 14.652 to 138.780, centred, and ``rst_core_n`` and ``clk_core`` stand north of it at y 143.100 and 145.116.
     - floorplan check (``pins/commit_order``)
   * - 39
     - With the capture registers held at the pins and a minimum input delay of 0, each commit input was estimated to need about 178 ps of hold delay at FF, five HB4 cells on 288 inputs, which the 1.5 um column cannot hold.
     - medium
     - Measured instead. The estimate leaves out that the input delays count from a register at the clock's mean arrival. At global route the column raised the hold buffers charged to ports from 0.65% to 0.93% of cell area, against 0.87% for release 1.0 at that stage, and they stand east of the column. Run 17 ended at 0.96%. The column was kept for the setup slack and the relief of congestion that it gives back (Pin plan and re-close record).
     - hold-share check
   * - 40
     - The specification said a cluster that mirrors alternate instances keeps the ring groups facing each other. Mirrored about the vertical axis, an instance's ``ring_in_*`` moves to its east end and each hop gains about 100 um.
     - low
     - Fixed. The specification states that the plan holds for unmirrored instances only, since a mirrored instance turns its commit port away from its load-store unit or its ring to the south edge.
     - text
   * - 41
     - The ring budgets of 4.5 ns at each side leave 5.5 ns inside the upstream instance and 5.2 ns inside the downstream one, which with a direct wire exceed the 10 ns period, so two instances that each pass sign-off do not by themselves guarantee a hop.
     - low
     - The budgets are the requirements'. The integration notes give the slack at each ring port, from which the delays inside the block follow (under 1 ns on each side), so a direct hop composes with room.
     - integration notes, section 2.2
   * - 42
     - The specification put the 78 ATB pins within 15 um of the buffer's top, against 16.8 um, and gave no bit order for ``atb_bytes`` and ``atb_id``.
     - low
     - Fixed in the specification.
     - text
   * - 43
     - At 7 banks the index aliases too (PC 0x0 and 0x38000 give bank 0, row 0, tag 0), and "NUM_BANKS/2 table macros" a column is no whole number.
     - low
     - The interface, section 4.2, folds the tag at 6 and 7 banks and counts aliases as one entry (finding 35). The region table now gives the split of 4 and 3.
     - text

The cases found sound include the count of places on the west edge, every
offset on its track, the corner space, the gaps between groups and to the
held pins, the capture column's width, the ATB output budget, the nesting of
the ring wires between unmirrored instances, the cost of ``ring_in_*`` at
the far corner against its 5.2 ns, the unread PC bits, and the edges and
layers against the requirements.

7 Review of the GEOMETRY register and its ECO
=============================================

The GEOMETRY register (interface specification, section 2.2), its read path
in ``clk_ring``, the decoder's use of it and the ECO of the block
specification, section 10, were reviewed independently before the ECO was
run for the release. The review simulated the ring node at 7 and 12 banks,
ran the bench on the new RTL and on release 1.1's, applied the reverse
patch to altered copies, and read the log of a trial ECO run. The findings
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 44
     - The change stands in rtl/, and release 1.1 is rebuilt through a patch back to it. The requirements describe an ECO the other way round: the frozen RTL stays, and the change is a patch that make applies to a copy, with a sign-off configuration of its own.
     - high
     - Not adopted in release 1.2, which kept the change in rtl/ and stated the departure. Adopted in release 1.2.1, where the structure follows the requirements. rtl/, the model, the bench and the tests are release 1.1's again and make builds its database from them, with a final DEF equal to run 18's. The change is a patch in eco/ that make applies to a copy in the build folder and checks against release 1.2's checksums. The ECO runs on the frozen build's routed database and gives run 22's final DEF. It has its own sign-off configuration with the same limits, the [frozen] table, the change goals and the seven faults planted on the copy. Both configurations passed in one ``make signoff`` (run record 12).
     - ``make eco-src`` (patch, checksums), both configurations in ``make signoff``
   * - 45
     - The RTL landed before the bench followed. The config run still expected 0 at 0x09 and failed with ``register 0x09 reads 0x01008007``.
     - high
     - Fixed. The bench reads GEOMETRY at the start of every run, configures its decoder from BANKS, and the config run reads every address from 0x00 to 0x7F against the register table. Both land with the RTL.
     - bench, config run
   * - 46
     - Hold repair over the whole design, on estimated wires, resized 21 start cells (ring port buffers and release 1.1's hold buffers) and inserted 847 buffers in the trial, and the stage stopped on its own guard.
     - high
     - Fixed. Repair runs after the new nets are routed and extracted, with every start cell held untouched and only ends that miss hold padded. The stage still stops if any start cell moved or changed size. On the release run, repair resized four new cells for slew and added no buffer, since the routed new paths meet hold. The router's one marker is the standing one between the packet-buffer macros, also in release 1.1.
     - [frozen] goals ``cells_moved`` and ``cells_resized`` = 0, slack
   * - 47
     - A read frame that opens while the ring port is still disabled after a reset is taken from its middle, and comes back as a four-byte frame with CTRL's value where BANKS belongs. This is release 1.0's behaviour, met when a host reads GEOMETRY right after the reset.
     - medium
     - The ring node is unchanged. The interface specification, section 2.1, now states the case and the host's rule: send the first frame at least three ``clk_ring`` cycles after ``rst_ring_n`` rises, and accept a read only from a six-byte frame whose hop byte is 0x80.
     - text
   * - 48
     - Releases 1.0 and 1.1 read 0 at 0x09, and a decoder configured from that would divide by zero banks. Section 7 still named ``NUM_BANKS`` as the decoder's input.
     - medium
     - Fixed in the interface specification. A GEOMETRY of 0 is taken as 7 banks of 128 entries in format 1, a decoder refuses BANKS outside 6 to 12, and section 7 names GEOMETRY. The model decoder follows these rules.
     - model run
   * - 49
     - FORMAT covered only the stream of section 5, although every table rule of sections 4 to 7 is part of what the decoder mirrors. No rule said when it changes or what a decoder does with an unknown value.
     - medium
     - Fixed in the interface specification. FORMAT covers sections 4 to 7 and GEOMETRY's fields, is raised by any change that a decoder would see, is 1 for releases 1.0 to 1.2, and an unknown value is refused.
     - model run, fault ``geometry_format_zero``
   * - 50
     - The bench runs only at 7 banks, so a BANKS field tied to the constant 7, or a top that does not pass ``NUM_BANKS`` to the ring node, passes every run.
     - medium
     - A project check builds the block at every count from 6 to 12 and reads GEOMETRY over the ring from each. With BANKS tied to 7 it fails on six of the seven builds. The parameter's default stays, since the check catches a lost connection.
     - geometry-banks check
   * - 51
     - The keeps leave out what integration relies on besides geometry: clock wires and insertion, the scan chain order, the timing views, and the project's own checks.
     - medium
     - The run record compares insertion and skew by domain, the hand-off chain order (equal) and the timing views and LEF with release 1.1's, and the project's checks run on the ECO's layout in ``make signoff``.
     - run record of the ECO, own checks
   * - 52
     - Nothing bounds which registers the comparison may flag. A change elsewhere, in a 1.111 ns path, would be copied and placed next to its loads without a stop.
     - medium
     - The stage stops when more than 120 cells are to be copied, which was seen to fail with a bound of 20, and the goals bound cells added and removed. The changed registers are written to the run record, and sign-off proves the final netlist equal to the new synthesis.
     - goals, ``equiv``
   * - 53
     - Fill removal and the sweep were not reconciled with the placement keep.
     - low
     - The placement keep does not count fill. The 25 swept gates are listed by name with their reason, and the stage writes the same list.
     - ``frozen`` placement
   * - 54
     - The reverse patch applied with fuzz to an altered copy and left RTL that was not release 1.1's, which only the DEF checksum after a full build would catch. The thread count behind the byte-equal start was not stated.
     - low
     - Fixed. The patch is applied without fuzz, every patched file is checked against release 1.1's checksum before synthesis, and the specification states the 8 threads. In release 1.2.1 the patch runs forward, to release 1.2's sources, under the same rules.
     - ``make eco-src``
   * - 55
     - ROWS can only be checked, since the index of section 4.2 fixes 128 rows.
     - low
     - ROWS is described as the entries of each bank, 128 in format 1, and a decoder refuses any other value.
     - model run
   * - 56
     - Section 7 named ``NUM_BANKS``, no text said that a write to a read-only register is ignored, and the README said that the commits after release 1.1 change documents only.
     - low
     - Fixed in the interface specification and the README.
     - text

The cases found sound include the encoding and reset value (0x01008007,
byte order, 12 banks in BANKS), the 7-bit decode with no alias of 0x09, a
write to 0x09 left without effect, a ring reset in the middle of a read,
the setup margin of the read path, the decoder set-up before any trace
byte, the pairing of all 11,005 registers by name, a cone with no flop or
tie cell, an unchanged chain, and FORMAT 1 for all three releases.

8 Review of the ECO restructure
===============================

Release 1.2.1 keeps release 1.1 in the checkout and carries the GEOMETRY
register as a patch on a copy (block specification, section 10). The
restructure was reviewed independently at its first commit, with the
requirements, the plan and the repository. The review compared the sources
with releases 1.1 and 1.2, applied the patch, ran the ECO's design and bench
checks and the bank-count check on the patched copy and on the checkout,
edited a scratch copy of the RTL to see what held it, and read the fault
report of a trial run. It ran no full build or sign-off. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 57
     - runs/signoff.csv still held release 1.2's figures under the frozen configuration's name and no rows for the ECO's. A run of the ECO's configuration with the record check printed ``runs/signoff.csv has no row for kaval_dte_geometry`` and failed, while the frozen configuration passed against the wrong figures (``2.857, recorded as 2.854``) because every difference lay inside the bound.
     - high
     - Fixed. Run 24 recorded the frozen configuration and gave back release 1.1's rows exactly. Run 25 recorded the ECO's and added rows equal to release 1.2's.
     - record check of both configurations
   * - 58
     - The README, the integration notes, the block specification, the eco/ README, the tools README and finding 44 still described the change in rtl/ and ``make start``, and sent the integrator to ``make handoff``, which now gives release 1.1's views.
     - high
     - Fixed in text. The release's hand-off is ``make eco-handoff`` in ``build/kaval_dte_geometry/handoff/``, and the ECO has its own view comparison and integration-table targets.
     - text
   * - 59
     - CI ran only design and bench on the ECO's configuration, so the GEOMETRY RTL and bench lost the mutants and coverage that CI ran on them in release 1.2.
     - medium
     - Fixed. The CI step of the ECO runs lock, design, bench, mutants and coverage on its configuration.
     - CI step geometry
   * - 60
     - Nothing held the checkout's untouched sources to release 1.1 except the final DEF's checksum after a full build, outside CI. With ``!resume_due &&`` removed from ``drop_counted`` in ``rtl/dte_packer.sv``, ``make eco-src`` and the ECO's design and bench checks all passed.
     - medium
     - Fixed. ``make eco-src`` first checks 60 files of release 1.1 (RTL, model, bench, tests, constraints, design file, flow scripts but the picture script, synthesis script) against their checksums, and CI runs it. On the same edit it stops with ``the checkout's sources are not release 1.1's``.
     - ``make eco-src``, CI step geometry
   * - 61
     - ``make eco-checks`` and a direct run of the command on the ECO's configuration read whatever the patched copy held, stale or not.
     - low
     - ``make eco-checks`` now writes and checks the copy first, as ``make eco``, ``make signoff`` and CI do. A direct run of the command cannot do so, and the configuration's header says to run ``make eco-src`` first. This stays listed in the README.
     - ``make eco-checks``
   * - 62
     - ``FLOW=eco`` was taken with any build folder or design file, ``make -j compare-start`` could build the frozen folder from two makes at once, and the equivalence script read design.json alone.
     - low
     - Fixed. ``FLOW=eco`` stops unless it names the ECO's build folder and design file (seen to stop on ``make FLOW=eco finish``), compare-start builds the two folders in turn, and the equivalence script takes the design file.
     - make
   * - 63
     - .ci/run did not install ``patch``, the CI output of the ECO lies in the frozen build's folder, and no run record covered the byte-equal DEFs that the restructure claimed.
     - low
     - .ci/run installs ``patch``. The CI output stays in CI's own folder, apart from both layouts. Run record 12 gives both checksums.
     - run record 12

The cases found sound include release 1.1's sources, constraints and sign-off
configuration equal to commit e955bcc, the patch equal to its stated
generator, all 13 checksums equal to release 1.2, a design file that points
every patched file at the copy by a relative path, the bank-count check
passing on the patched RTL and failing on the checkout, faults that failed
with GEOMETRY messages, and separate stamps, checks and output folders for
the two builds.

9 Review of the 1 GHz speed grade
=================================

Release 2.0 lays out release 1.2's function afresh at 1 GHz on release
1.1's die and pin plan (block specification, section 11). Section 11, the
packet-buffer spacing and the pin-place table were reviewed independently at
their first commit (402c560), with the specification and the repository.
The review read the first 1 GHz layout's sign-off report (run 31) and the
second layout (run 32), ran the project's clock-tree, utilisation and
scan-shift checks on them and on copies with spare flip-flops added, and
timed the budgets' paths in OpenSTA. It ran no full build or sign-off. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 64
     - The project's clock-tree check failed on run 32 with 112 ps of ``clk_core`` and ``scan_clk`` skew at SS (limit 80 ps), from ``g_bank[6]``'s macro read clock to ``g_bank[0].u_engine.previous_entry[17]``. Bank 0's gated subtree had its buffers east of the table column, 20 um from its 64 registers, and its x1 gate drove 13.1 fF with a 205 ps slew. Section 11.6 still quoted run 30's 75.8 ps.
     - high
     - Fixed at the cause. The legaliser keeps cells of no region out of the engine regions, so a tree buffer whose registers all lie in one region now joins it, and the ECO stage sizes late clock gates again on the routed wires. Skew at SS fell to 74 ps (run 35) and 72 ps in the release layout (run 39). The macro clock trims, which cost the table loop 20 ps in run 34, now trim only for skew.
     - check clock-tree
   * - 65
     - The utilisation check still required a start of 54% +-1 and failed every 1 GHz build (``start 55.7%``), though the floorplan check had been changed.
     - medium
     - Fixed. It holds the start core to the frozen outline and the start between 53% and the 65% region density. It failed on a copy with the top row removed.
     - check utilisation
   * - 66
     - Section 11 quoted two layouts under one label: the ATB, ring, loop and crossing-hold figures came from OpenSTA on run 32, the rest from the sign-off command on run 30, and run 31's verdict (FAIL, the faults out of disk space, no record rows) was not given.
     - medium
     - Fixed in text. Section 11 now takes every sign-off figure from the release run and the OpenSTA figures from the same layout, in columns of their own, with the verdict. The disk was cleared, run 33 passed the faults, and the release build's rows are recorded.
     - section 11, runs/signoff.csv
   * - 67
     - Spare flip-flops would fail two project checks: the clock-tree check counts a flop with a tied clock as a sink without a clock, and the scan-shift check fails a scan flop on no chain, since chains are stitched before the spare stage. The hold-share check counts every HB cell as a hold buffer.
     - medium
     - The spare clusters hold no flip-flop and no HB cell (section 7.5). A trial with one flop a cluster passed the sign-off command's structure, equivalence, RTL, clock and slack checks but was not kept. The spare check fails on a layout without spares and on a spare input moved to a functional net.
     - check spares
   * - 68
     - Section 10 promised metal-only fixes with spare cells of a section 7.5 that did not exist, while the functional ECO stage creates and legalises new cells.
     - medium
     - Fixed in text. Section 7.5 describes the spares, and sections 7.5 and 10 say that no stage makes a metal-only fix yet. It stays listed in the README.
     - text
   * - 69
     - The commit-input arithmetic of section 11.1 did not add up (525 - 160 - 68 - 100 is 197 ps, not about 250), and the gate's clock is 132 ps ahead of the mean, not 160.
     - low
     - Fixed in text with the release layout's path.
     - section 11.1
   * - 70
     - The flow's final report showed -1.3 ps of shift hold at FF on ``scan_in[4]``, where the shift constraints give +15.5 ps, because the flow's combined constraints take the reference of ``scan_in`` about 17 ps earlier.
     - low
     - The ECO stage now repairs where hold lies under the 4 ps margin in the flow's view, the more pessimistic one, and reads its extracted wires back for each corner. The release layout's flow view shows +4.4 ps, and the sign-off command judges shift in its own mode.
     - ECO stage, slack check

The cases found sound include the holder-delta and loop arithmetic, the ATB
output budget of 720 ps counted from the register that the port budget's
reference picks, the absence of a shared clock path between ``clk_core`` and
``clk_atb``, the IR-drop prediction (2.49% times 1.111 against 2.78%
measured), the SLVT share with spares, the 80 nm macro spacing, and all 541
pins equal to the pin-place table. Not checked by the review: the sign-off
command's structure, equivalence and RTL checks with spares, idle power with
spares, DRC and LVS of the new spacing, and the typical corner.

10 Review of the frame fix and its metal-only ECO
=================================================

Release 2.1 drops a ring frame that is already open when the port enables
after a reset, by a metal-only ECO on release 2.0's routed layout (block
specification, section 12). The fix, its bench runs and faults, the ECO
stage and its tools, the sign-off configuration and the spare check were
reviewed independently on the first complete ECO build, with the
specification and the repository. The review ran the new bench runs, both
fault patches and three planted mutants of the fix in the simulator, a
crafted mapping through the stage's own functions, and the spare listing
on release 2.1's layout. It read the rest, including the sign-off and
stage reports. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 71
     - The mapping counted every spare of the mix as free. On release 2.1's layout a later fix would take the 11 gates that 2.1 uses, and reusing ``spare_r10_c06_nand2`` would leave ``out_frame``'s data pin undriven. A new net whose name already existed would be joined as it was, with a second driver.
     - medium
     - Fixed. A spare is free only while every input is on its cluster's tie net and its output loads nothing. On release 2.1's layout 533 spares are free and none of the 11 used. New nets carry the release's prefix, and the stage stops when one exists in the start, when a changed net has other than one driver, or when a new net has no load. Each guard was seen to fail on a bad patch.
     - ECO stage, spare check
   * - 72
     - A mapped file ending in ``assign t0 = ~_01_;`` gave a patch that put a register's data pin on an undriven net, and the stage ended without error. The mapped gates were never checked against the new functions.
     - low
     - Fixed. The stage evaluates each cut's mapped gates over every value of the cone's signals against the new functions, and stops on an assign of anything but a plain net. Both were seen to fail, on a NAND2 swapped for a NOR2 and on the inverted assign. ``make signoff`` also runs the equivalence script on the ECO's netlist, beside the command's equivalence and RTL checks.
     - ECO stage, eco-equiv, equiv, rtl
   * - 73
     - The taps load two nets on ring port paths (``_3730_`` and the hold-buffered strobe ``net11843``). ``ring_out_frame``'s clock to output rose by 90 ps at SS and the worst ``ring_in_*`` slack fell by 176 ps, but the release comparison merged the pin's two ``clk_ring`` timing groups and printed a table-size mismatch instead of the change.
     - low
     - The comparison now keys each timing group by its place and interpolates between other indexes, and reads +90.0 ps. The moved arcs are stated in the block specification, section 12.4, and the integration notes, section 2.3. Every ring budget holds by over 4.2 ns. Tap choice by drive and port path is listed as a limit of the stage, not changed.
     - compare-start, slack
   * - 74
     - The integration notes and README still gave release 2.0's ring figures for release 2.1.
     - low
     - Fixed. The integration notes give release 2.1's unchanged pins, the moved ring arcs, the flat slack and the host rule, and the README gives release 2.1's figures beside release 2.0's.
     - text
   * - 75
     - The stage ranked cuts by distance and checked the 24-gate bound only on the winner, so a near cut over the bound stopped it although a farther one fitted. The block specification said the fewest gates won.
     - low
     - Fixed. Mappings over the bound are dropped before ranking, and the specification gives the order: nearest in sum, then fewer gates.
     - ECO stage
   * - 76
     - The method cannot change a clock-gate enable or an output port, cannot tap a signal outside the old cones, has no time bound on the cut search at 16 signals, and picks taps by depth alone.
     - low
     - Listed as the stage's limits in the block specification, section 12.3. Each stops the stage with a message rather than giving a wrong layout. The search was not bounded in time.
     - text
   * - 77
     - Interface section 2.1 cited section 3.1 for ``test_mode`` and gave no figure for the recovery time that defines R1. After scan, ``test_mode`` falling with ``rst_ring_n`` high leaves the counter at its shifted value, so a frame can be taken from its middle.
     - low
     - Fixed in the patched interface text. R1 is the first edge at which the synchroniser's first stage sees the release, the library gives that stage no recovery time, and a host counts from the later edge. ``rst_ring_n`` must be held low for its minimum length after ``test_mode`` falls.
     - text
   * - 78
     - ``frame_first`` ran 24 cases but only 12 combinations, each twice, so a frame ending at E1-2 after a minimum reset was only ever a write.
     - low
     - Fixed. ``frame_first`` loops over the three reset kinds, four preludes and both accesses, 24 cases each once. The sign-off command allows twelve bench runs, so the eleven frame runs now follow release 2.0's runs in the same simulation (``+then``, ``+then_seed``) after every domain is reset again. Release 2.0's twelve runs keep their plusargs and checks, the workload, rate, config and table runs take no continuation, and each fault still fails a named run.
     - bench, faults ``frame_undone`` and ``frame_late``

11 Review of the register-file clock gating
===========================================

Release 2.2 gates each register-file port's clock by that port's enable
(block specification, section 13). The plan's own review of the change
raised two findings, listed below as 79 and 80, and was fixed in the plan
before the RTL was changed. The change was then reviewed independently,
from the requirements, the plan, the block specification and the interface
specification alone, by concrete cases of ordinary operation, of limits and
mode changes, and of budgets. It worked each case by hand from the
documents' figures, with one small script that recomputed the power
estimate and the idle share. Its findings are 81 to 84. Each outcome below
was checked on the layout of run 51.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 79
     - A gate beside each macro as an ICGx1 driving the 25 fF register-file clock pin gives about 203 ps of delay and 399 ps of slew at SS, so the electrical check fails on all 18 pins at SS and TT, and every ps of extra read-clock delay comes off the table loop.
     - high
     - The gate stands ahead of the kept BUFx12f SLVT macro buffer and drives only it, trims stand ahead of the gate, and the tree is tapped earlier by the gate's delay. The gate leaves its engine's region to sit beside its buffer and is ICGx2 SLVT in the layout (18 to 20 ps at SS). Sign-off electrical passes at every corner in both modes. The project's clock-tree check lists each macro pin's lead (21 to 42 ps at SS) and slew (39 ps at worst, against the macro Liberty's 227 ps), and fails where a gate drives a pin directly. The table loop's worst path at SS is +57.6 ps against +44.6 ps on release 2.1's layout with the same script.
     - electrical, slack, budget paths, clock-tree check
   * - 80
     - A gate whose test pin took ``test_mode`` would be held open by a constant in shift, so the project's shift clock measure, which frees ``scan_en`` only, would find no edge at the 18 macro pins.
     - medium
     - Every port gate's test pin takes ``scan_en`` alone. The project's clock-tree check lists the 18 macro pins among ``scan_clk``'s sinks in shift at every corner.
     - clock-tree check
   * - 81
     - The specification gave the table's write gate the enable "E5 write valid", which reads as a flag loaded at E5, a cycle after the one the macro's write enable holds. Built that way the first write of a run of writes gets no edge, and a PC recurring every third group on an idle bank would read a stale row.
     - high as written
     - The text was wrong, the RTL was not: each gate takes the very net that drives its port's enable pin (``newest_valid`` for the write port, loaded with the E4 result and written at E5). Section 13.1 now names each enable by its net. A fault that delays the write gate's enable by a cycle fails the ``table`` run and eight others.
     - fault ``table_write_gate_late``
   * - 82
     - The gate and its port share one enable, so a gate enable held high, a test pin held high or a macro enable held high changes no output or stored word in any bench run. The same bug in the RTL would put back up to 28 mW while the bench and equivalence pass.
     - medium
     - The sign-off's mutant analysis replaces such mutants as proved to change no output, so they neither pass nor fail the bars. Run 51 drew none at the 18 gates, and its survivors are release 2.1's two. A gate held open is now caught by the power breakdown, which fails where a macro clock pin takes more than 90% of its clock's edges (it fails on release 2.1's outputs at the first table pin). No assertion was added to the wrappers.
     - power breakdown, mutants
   * - 83
     - The 55 mW goal holds only if the power run takes the gated toggles from simulation. A timer that estimated the gated clock's toggles as an AND gate's would report about 57 mW, and one that gave every clock pin the full clock rate about 79 mW.
     - medium
     - The sign-off's activity annotates every pin from the simulated full-load run (100% of 207,473 pins). The macro clock pins toggle at 34 to 47% of ``clk_core``'s edges and the packet buffer's at 10% (write) and 20% (read), and a write gate's output toggles at twice the clock rate times its enable's duty (0.0999 of the time, 1.996e8 per second). power_mw is 49.85 mW.
     - power, power breakdown
   * - 84
     - Not every enable comes from a flip-flop. The packet buffer's read enable is combinational in ``clk_atb``, from the read pointer against the write pointer that crosses from ``clk_core``, and was already the worst ``clk_atb`` setup path. The gate takes its setup earlier than the macro did.
     - low
     - Section 13.1 now says so. The budget paths report the worst path into the 18 gate enables: +271.0 ps at SS, from ``u_packer.write_pointer[4]`` into the high read gate, and +151.5 ps of hold at FF.
     - budget paths, slack

The cases found sound include a table read and write at one edge, which
the bypass resolves whichever gated pin rises first; a read port that is
not clocked, which holds its word as a low read enable did; the packet
buffer's word readable only through the pointer crossing; back-pressure and
resets of one domain or all, in which the enables are reset and the gates'
latches hold them while the clock is high; unknown enables before the first
reset, which the macros saw in release 2.1 too; shift, where ``scan_en``
opens every gate, and capture; the gates' enable setup, about 0.5 ns at
SS, and their hold, eased by the early gate clock; skew and insertion,
since the macro pins keep their arrival by construction; slew, since each
gate drives only its buffer; the idle share against the lower full load;
IR drop at the lower power; the SLVT share; and equivalence, which
compares the macro clock pins as black-box inputs.

12 Review of the twelve-bank derivative
=======================================

Release 3.0 builds the same RTL at 12 banks on an outline of its own
(block specification, section 14). The plan's own review of the derivative
raised three findings, listed below as 85 to 87. The derivative was then
reviewed independently, from the requirements, the plan, the block
specification and the interface specification alone, with concrete cases
of function, timing and layout, and integration. Each figure was
recomputed with a small script, and those that rest on the first size
estimate, on an assumed wire delay or on the typical-only register-file
views are marked as estimates. Its findings are 88 to 102. Each outcome
below was checked on the layout of run 73, judged in run 74, unless it
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 85
     - The bench picks its directed conflict PCs by seven-bank arithmetic. At 12 banks 0x1000 and 0x101C fall on banks 4 and 11, and 0x1004 and 0x1020 on banks 5 and 0, so the conflict loop in both slot orders, the unrolled pair, the histogram and the stack reload run without one bank conflict, and no holder-form record is sent. The alias pair 0x0E00 and 0x38000 is one entry only through the tag fold below 8 banks. A bank compare that dropped its top bit (banks 3 and 11 as one) is driven only by random traffic (the plan's finding 15).
     - medium
     - The bench, changed by its own author, takes the bank count from ``KAVAL_DTE_BANKS`` and derives every directed PC from it (0x1000 + 4 x BANKS x k, 0x1004 + 4 x BANKS). Each conflict and rate phase prints its conflict, holder-form and alias counts from the model and fails where the case it exists for is zero. At 12 banks the alias group uses 0x0E00 and 0x40E00, and the table run adds groups that pair banks b and b + 8 in every slot order; with the RTL's bank compare cut to three bits it fails with 1,041 wrong operations. At 7 banks ten run logs equal release 2.2's line for line and the other two differ only by the added count lines; every FIGURE value is equal. Each count check was seen to fail with the old PCs.
     - bench ``conflict``, ``rate``, ``table`` at both counts
   * - 86
     - The bench leaves the lock to take the bank count, and with it the guard that keeps the RTL's author from editing the checks that judge the RTL (the plan's finding 16).
     - low
     - The bench was changed by its own author, not the RTL's, and only the bench file changed. Release 2.2 is judged again against it (run 75, SIGNOFF PASS). Locking it again is outside the project.
     - sign-off of both levels
   * - 87
     - The derivative's limits carry no outline, so a die that grew after its outline was fixed would still pass sign-off (the plan's finding 17).
     - low
     - The derivative's configuration bounds ``die_area_um2`` at 23,782.8 um2, its die as fixed from its netlist, and the floorplan check holds its outline to 130.302 x 182.520 um.
     - goals, floorplan check
   * - 88
     - The derivative keeps ``kaval_dte`` as its top module, so its netlist module, LEF macro, Liberty cell and GDS top cell carry the same name as those of release 2.2. The two blocks differ in size (about 128.9 x 179.8 um against 109.566 x 153.360 um), in pins' places and in timing. A chip that carries a cluster of each core type then reads two different abstracts under one name, its netlist holds two definitions of ``kaval_dte`` and of every submodule, and a GDS merge meets two different top cells of one name. Which one survives depends on the reading order, and nothing in either block's own sign-off sees it.
     - high
     - Open. The plan keeps ``kaval_dte`` as the top of both levels, so that one RTL and one bench serve both, and the hand-off views keep that name. The integration notes say that a chip holding both blocks must give one level's views another cell name when it reads them; no check of the two hand-offs together was written.
     - none (open)
   * - 89
     - The locked reference model gives the expected stream cycle for cycle, and the overflow packet counts the traced operations dropped up to the cycle at which C7 sees the buffer drained to 4 words. Section 5 of the plan lets a stage be added wherever a path needs one. If the 12-bank build adds one register on the request path (E1 to E2, up to about 140 um to column C) or on the 12:1 return, every chunk reaches C7 one ``clk_core`` cycle later against the same ATB drain. The group that stands in C7 at the resume is then one group earlier, and the overflow packet's count falls by that group's traced operations (1 to 4). The bench fails against a model that may not change.
     - medium
     - No stage was added: the derivative is the same RTL at ``NUM_BANKS`` = 12, and the locked model and bench pass at 12 banks with release 2.2's stage counts, the overflow runs included.
     - bench (overflow, reset runs at 12 banks)
   * - 90
     - The derivative serves loops over more PCs than 7 banks hold. Take 1,536 strided loads, four to a group (384 groups an iteration), each slot on its own array 1 MB from the next, size 8, stride 8. After a sync a group costs 13 bytes in the first iteration (header and four 3-byte deltas), 5 bytes in the second (1-byte deltas that train the stride) and 1 byte from the third on. With the reset SYNC_INTERVAL of 0x400 traced groups, only groups 768 to 1,023 of every 1,024 are predicted (25%), at 7.0 bytes a group. At 7 banks the same loop predicts 256 of its 1,536 PCs (16.7%), since the rest share entries. After an overflow the first iteration grows the buffer by (13 - 4c) x 384 bytes for one group every c cycles. That exceeds the about 1,000 bytes free at a resume unless c is at least 2.6, so above about 1.5 traced operations a cycle every resume overflows again before the table warms, and the five extra banks give nothing.
     - medium
     - No change of format. Section 14 of the block specification states the warm-up cost and advises a sync interval of at least 0x1000 on the derivative for loops that fill the table. The directed run proposed was not written.
     - none (documented)
   * - 91
     - The plan's example PCs do not produce the 12-bank cases it promises. The shared-bank form 0x1000 + 48k gives w = 1,024 + 12k, so every directed conflict lands in bank 4 (rows 85 to 88, tag 0), and banks 8 to 11 are never forced. These are the first banks of any build that need a fourth bank bit. A 3-bit field maps bank 11 to 3, so a group with PCs 0xC (bank 3) and 0x2C (bank 11) would be falsely conflicted. The alias of release 2.2 relies on the fold at 7 banks (0xE00 and 0x38000 both give bank 0, row 0, tag 1). At 12 banks these PCs give bank 8 with rows 74 and 42, and the same derivation from BANKS (0x1800 and 0x60000) gives banks 0 and 8. At 12 banks two PCs alias only when bits 17:2 are equal (0x1000 and 0x41000). A reciprocal divider m x 21,846 >> 18 is exact only below m = 32,771 (PC 0x2000C), while the directed cases use m from 1,024.
     - medium
     - The bench takes every directed PC from the bank count and checks, per phase and from the model, that each conflict, holder-form and alias case occurs (finding 85). Above 8 banks the table run adds groups that put banks b and b + 8 in every pair of slot positions. With the RTL's bank compare cut to three bits the table run fails (1,041 wrong operations in that phase). The alias pair at 8 banks and more is 0x0E00 and 0x40E00. No exhaustive simulation of the index over all 65,536 word addresses was written; the RTL's index uses exact quotient and residue tables, not a reciprocal.
     - bench ``table``, ``conflict``, ``rate``
   * - 92
     - Two of the planted faults leave the legal range at 12 banks. ``decoder_bank_count`` builds the model's decoder with BANKS + 1 = 13 banks, and ``geometry_banks_off`` makes GEOMETRY read 13. The decoder refuses BANKS outside 6 to 12, so the second fault fails on a refused word, and the first fails on a refusal or an index out of range in the locked model. Neither shows the failed decode that each shows at 7 banks (8 banks, in range).
     - medium
     - Seen: at 12 banks ``geometry_banks_off`` fails its run on the decoder's refusal of 13 banks, and ``decoder_bank_count`` on a wrong decode or the refusal. Both faults still fail their named runs on both levels, so they stay shared; a fault at 11 banks for the derivative was not added.
     - faults
   * - 93
     - The project's clock-tree check fails where ``clk_core`` reaches fewer than 16 macro clock pins in ``func``, ``clk_atb`` fewer than 2, or ``scan_clk`` fewer than 18 in shift. These are the 7-bank counts. At 12 banks the counts are 26, 2 and 28. A derivative layout in which the port gates of banks 7 to 11 lost their clock (10 pins) still shows 16 pins on ``clk_core`` and passes.
     - medium
     - Fixed before it could pass wrongly: the clock-tree check takes the counts by level, 16, 2 and 18 for seven banks and 26, 2 and 28 for twelve, and requires them exactly.
     - clock-tree check
   * - 94
     - Insertion and skew are left to "one more level within 350 ps" without a figure. Insertion was 302 ps at SS. With sinks spread evenly, the mean path from the ``clk_core`` pin grows from 122.5 um to 134.2 um, and the farthest from 251 um to 284 um, since the die is 17.3% taller and 18.0% wider (38% more area), not 16%. At about 1 ps per um of buffered trunk at SS (an assumption) and 20 to 35 ps for one added stage (a trim buffer costs about 19 ps, an ICGx1 RVT 35 to 41 ps), the mean reaches 334 to 349 ps. The ``clk_atb`` mean of 306 ps then needs about 30 ps more padding to stay within 40 ps. Skew was 72 ps of 80 ps, with the largest macro lead at 46 ps, and the derivative spreads 24 table pins over three columns.
     - medium
     - Seen on the first layout: with RVT clock gates ``clk_core``'s mean was 350.0 ps at the tree stage and ``clk_atb``, padded to meet it, 364.2 ps. SLVT clock gates and a lead of up to 32 ps for the padded trees brought the final means to 318 and 304 ps at SS. Skew came out at 84.3 ps at SS after routing; leaf and macro-pin trims after routing (section 14.5 of the block specification) brought it to 77 ps at SS and 76 ps at FF (project's clock-tree check), at a cost to the table loop, which keeps +2.3 ps at SS.
     - clock-tree check, run records
   * - 95
     - Static IR drop was 2.77% on VSS at the east packet-buffer macro, 0.23% under the limit. With the limits' macro figures (30.10 mW against 18.95 mW) and standard cells scaled by area (17.9 mW against 13.6 mW), the average density rises from 2.01 to 2.14 uW/um2 (6.4%), which scales the drop to about 2.95%. The outline is set by utilisation alone, so the M9 feeds fall on the new die by chance. If the straps keep their offset from the west die edge at the 21.6 um pitch, a strap at x = 108.0 um lies over the buffer macros (x 100.1 to 108.5 um) at 7 banks. On the derivative's die (128.9 um wide) the last strap is still at 108.0 um and the buffer macros stand at x 119.5 to 127.8 um, 11.5 um away at the edge of the grid.
     - medium
     - Measured by the sign-off on the derivative: 1.24% on the worse rail against 3%, below release 2.2's 1.33%. The straps keep their offset from the west edge, and the packet buffer's M7 straps join its M6 to the M8 straps above it as at seven banks.
     - ir
   * - 96
     - Section 12 puts NUM_BANKS/2 macros in each of columns A and B. At 12 banks that is 6 a column, 201.6 um against a core of about 177.4 um. The plan's three columns of four leave the third column's orientation and its engines' region unstated. If column C faces west, the engines of B and C share one gap. At about 600 um2 of region per engine (65% density), that gap is 36 um wide, while column A's four engines need 18 um.
     - low
     - Section 14 of the block specification gives the derivative's region table: banks 0 to 3 in column A (pins west), 4 to 7 in column B (pins east), 8 to 11 in column C (pins west), with the engines of B and C sharing the middle region. The floorplan check holds the column count, orientation and back-to-back pairing on both levels.
     - floorplan check
   * - 97
     - "The same plan rules" do not place every pin. Of the 541 pins, ``rst_atb_n``, ``clk_atb``, ``scan_en``, ``rst_ring_n``, ``test_mode``, ``scan_clk`` and ``clk_ring`` stand at places of release 1.0, the ATB group starts at 59.148 um, its place in release 1.1, and ``scan_out`` keeps its old span. That is 93 pins with no rule. The commit span of 124.128 um, centred on an edge of about 179.8 um, moves from y 14.652 to about y 27.8 um, with ``clk_core`` near y 158.3 um, so the derivative's load-store unit must meet new offsets. A pin table regenerated by rule for both levels would also move release 2.2's pins and change run 51's DEF.
     - low
     - The derivative's held pins keep their offsets from the west end of the north edge and the south end of the east edge, those in the east half of the north edge keep theirs from its east end, and ``scan_en`` keeps its offset from the middle. Its table is generated from its pin stage and committed; the seven-bank table is unchanged and release 2.2's final DEF rebuilt byte for byte.
     - floorplan check, run records
   * - 98
     - The spare grid is 8 x 11 cells at 13.426 x 13.746 um, which is the 7-bank core divided by 8 and 11. Kept as 8 x 11 on the derivative's core, about 26% of the 88 cells fall in macros, keep-outs and strips (23% at 7 banks, scaled by macro area), leaving about 65 clusters, or 520 gates, 0.75% of 69,000 and under the check's 0.8%. Kept as a pitch with rounding down, the 7-bank core gives 107.406 / 13.426 = 7.9999 and 151.2 / 13.746 = 10.9996, so 7 x 10 cells, and release 2.2's DEF changes.
     - low
     - The derivative's spare grid is its own, the core split 9 by 13, which gave 688 gates, 0.93% of 73,704 placed instances.
     - spare check
   * - 99
     - Section 6 of the plan says that only 6 banks fold the top quotient bit into the tag. At 7 banks the quotient reaches 9,362, above 8,191, so q[13] is 1 for m of 57,344 and above and the fold applies (interface specification, section 4.2, says 6 or 7). Without it, PCs 0xE00 and 0x38000 would not alias at 7 banks. A host decoder written from section 6 decodes 7-bank streams wrongly.
     - low
     - The plan's text is not the design's: the RTL, the model and the interface specification fold the tag below 8 banks (6 and 7). No change.
     - bench ``model`` round trips
   * - 100
     - Nothing outside the design file pins the derivative to 12 banks. The bench and the RTL take NUM_BANKS from the same design file. A value of 11 gives 13 macros in columns of 4, 4 and 3, GEOMETRY 0x0100800B and a bench that agrees with itself, and every limit of the derivative (cells, clocks, IR drop, throughput) can still pass.
     - low
     - Fixed: the floorplan check holds each level to its own table-macro count (7 and 12), and the bench at 12 banks reads GEOMETRY 0x0100800C from its own define. The own check was not seen to fail on an 11-bank build.
     - floorplan check
   * - 101
     - The stream carries no bank count, and FORMAT stays 1. A host decoder that does not read GEOMETRY, such as one written for releases 1.0 and 1.1, decodes a 12-bank stream as 7 banks without any error. For example, PCs 0x1000 and 0x1030 in one group are in bank 4 at 12 banks, so the second is conflicted. At 7 banks they are in banks 2 and 0, so that decoder looks the second up in the table and rebuilds a wrong address from a record that parses.
     - low
     - By the format, which is locked. The interface specification says that a decoder reads GEOMETRY before it decodes, and the integration notes repeat it for the derivative.
     - none (documented)
   * - 102
     - The throughput goal of 1,000 ATB beats per 1,000 cycles holds only while bytes wait, that is, at 4 bytes or more per ``clk_core`` cycle. A conflicted slot is never predicted. For four random banks a group has 0.78 conflicted slots at 7 banks and 0.47 at 12 banks. A workload that met the byte rate at 7 banks partly through conflicts can then fall short at 12, and the figure fails with a correct design.
     - low
     - The workload run at 12 banks gives 4,000 operations and 1,000 beats per 1,000 cycles. The beat figure was not split into cycles with data waiting.
     - bench ``workload``

Several cases were worked through and found sound. At 12 banks the
quotient m div 12 is at most 5,461 (13 bits, tag at most 42), so no fold is
needed and the 65,536 values of m map to distinct bank, row and tag.
Consecutive words always differ in bank, and the bank sequence restarts at
PC 0x40000 because 2^16 mod 12 = 4, which the model mirrors. A reciprocal
with a shift of 19 (74,899 for 7 banks, 43,691 for 12) is exact for every
m.
GEOMETRY at 12 banks reads 0x0100800C, which the decoder rules accept. A
group stays within 25 bytes (1 + 4 x 6), a chunk within 40 bytes (15 + 25),
and staging at 64 bytes, whatever the bank count. The outline follows from
8,300 + 3,370.8 + 468.2 = 12,138.9 um2 at 54%, or 22,479 um2, which gives
126.7 x 177.4 um of core (126.738 x 177.66 um snapped). Three columns of
134.4 um fit that height, and six macros (201.6 um) would not. The size
estimate holds, since 54,523 + 5 x 2,500 = 67,023 instances, or 68,400
with the 1 GHz growth of 11% applied to the 900 MHz count, and the ceiling
of 140,000 is twice that. The pins still number 541 (420 commit, 78 ATB,
18 ring, 19 test, 6 clock and reset), the port gates 28 (24 + 4), and the
macros 14. The macro figures add 12 x 2.23 + 2 x 1.67 = 30.10 mW, and
full-load power comes out at about 67 mW against the plan's 66 mW, since
the table ports are clocked about 3.1 times a cycle against 2.8 at 7 banks.
The longest request wire, from C1 to a column C engine, is about 140 um
and the return from column A to the crossbar about 75 to 100 um. At about
1 ps per um at SS, four mux levels and flop overheads, both use about
400 ps of 1,000 ps. About 960 signal wires cross column C's line (four
request buses, eight return buses of about 55 bits, the slot delay line),
against 2,100 M6 tracks over the column and about 2,600 tracks on M2, M4
and M6 above and below it, so about 20% are used. The table loop stays
local to each engine, with +55.2 ps and +57.6 ps on a 619 ps budget that
the bank count does not change. Hold buffers into the macros scale from
504 to about 784, and the hold-buffer share stays near 3.7%, well under
8%. The idle share rises from 8.7% to about 10% with 40% more clock gates,
under 15%. The crossings kept +36.2 ps and +98.1 ps of hold at FF, and 5%
OCV on both FF insertions costs about 17 ps. Eight chains of about 1,475
flip-flops each shift in about 14.8 us at 100 MHz. A host decoder that
reads GEOMETRY serves both blocks, folding the tag at 7 banks and not at
12.

The layout disagreed with one of the sound cases. The review put the
traffic over column C at about a fifth of the free tracks, but the first
layout's global route had 1,330 gcell edges over their adjusted capacity,
all over column C and its ends, because the placer had spread east logic
west across the column. Holding the east units east of column C during
global placement took them to 877 in run 60. Holding the trunk nets to M4
to M7 (block specification, section 14.5) then raised them to 1,517 in run
73, over column C's north end and along the top of the packet buffer, none
over physical capacity, and detailed routing was clean.

13 Review of the derivative's margin and cell name
==================================================

Release 3.1 rebuilds the derivative's clock tree for its table loop and
hands it off under the cell name ``kaval_dte_b12`` (block specification,
section 14.7). The plan's own review of that change raised the four
findings below, 18 to 21 of the plan's numbering. Each outcome was
checked on run 98's layout, judged in run 101, unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 18
     - A trunk from the ``clk_core`` pin to the middle of the sinks delays the capture column by 40 to 75 ps, and the pin can move only about 6 um within the commit span, so the far side cannot come much earlier.
     - medium
     - The pin stays at y 159.66 um. The trunk was tried at the tree stage and took the mean to 371 ps kept by the builder and to 416 ps with 226 ps of skew when the builder was given the net below it. The near branches are instead padded at their roots up to the 90th percentile of the branch means. The mean is 315.0 ps at the tree stage and 316.4 ps at SS after routing (325 to 335 ps estimated), and the ``clk_atb`` gap 19.7 ps at SS and 13.2 ps at FF (about 30 ps estimated).
     - clock-tree check; runs/17_margin.rst
   * - 19
     - Hold repair stops at a 4 ps margin, so hold lands near +4 ps, under the +6.9 ps target.
     - high
     - The derivative repairs hold to 12 ps. Sign-off hold is +12.5 ps at FF on run 98's layout, and the configuration's goal holds it at +6.9 ps or more. A margin of 8 ps drew a new routed tree whose hold ended at -1.0 ps in the flow (run 91), and one of 10 ps a tree whose run stopped after routing (run 96).
     - goals; hold-share check
   * - 20
     - The routed repair keeps 10 ps and the ECO round 5 ps, so setup lands under the +25 ps target once the spread is gone, worst at the encoder after the return crossbar.
     - medium
     - Repair keeps 30 ps after the tree and on global wires and 25 ps after routing. Sign-off setup is +40.7 ps at SS; the return crossbar and encoder keeps +84.3 ps, the request crossbar +131.7 ps, the index +86.0 ps, the packer +103.3 ps, and the crossings +186.1 and +229.1 ps.
     - goals; worst-path report
   * - 21
     - The read clock is aimed at the domain's mean, but the table loop gains only the lead over its own bank's registers; a bank 20 ps before the mean keeps about +28 ps.
     - medium
     - Each read port is tapped above the gate of its own read data's capture registers and aimed at their mean, 40 ps ahead at the tree stage and 30 ps after routing, trimmed only while its loop keeps 45 ps. Eleven banks keep +44.1 to +81.1 ps at SS. Bank 6 keeps +32.9 ps: its loop logic is about 60 ps longer than the others', and the lead it needs would break the 80 ps skew limit. It stands in signoff/pending, after four attempts (runs 80, 89, 98, 99).
     - table-loop check; clock-tree check (lead by bank)

The result was then reviewed independently, from the requirements, the
plan and the project's documents alone, with concrete cases of timing and
integration, each figure recomputed with a small script; figures resting
on assumptions are marked as estimates. Its findings are 103 to 113.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 103
     - The +40 ps table-loop target allows a read about 15% slower than the typical view, 36 ps on 240 ps. The kit's clock trees run 1.31 times slower at SS than at TT, so a 218 ps typical read could be 285.6 ps at SS, 45.6 ps over the budget (estimate); bank 6 would then land at -12.7 ps and bank 5 at -1.5 ps.
     - medium
     - Open. The register files have typical views only, and no derated re-timing of the read arcs was run. The target stands as the block specification gives it, and the README lists the typical-only views.
     - none
   * - 104
     - Bank 6's open loop is given two causes: loop logic about 60 ps longer, and about 70 ps of hold cells on it. The four attempts changed the tree and the setup repair, not the hold repair.
     - medium
     - The two are one cause: the 671 ps path from the read data to ``newest_entry`` in run 89 holds about 70 ps of hold cells, which hold repair put on endpoints that short paths share. Repair against 15 ps more setup uncertainty on the capture registers (runs 99 and 100) took the loop to +54.5 ps, so the cells are not fixed, but it drew a routed tree with 110 ps of skew. No run kept run 98's tree and changed only the hold repair. Open, in signoff/pending.
     - table-loop check
   * - 105
     - Sign-off's worst setup is +40.7 ps over every path, so by sign-off's timing bank 6's loop has at least +40.7 ps, while the project check gives +32.9 ps; the two disagree by about 8 ps, as in release 3.0 (+2.3 against -5.3 ps).
     - medium
     - The project check times the final netlist on the flow's own extraction with the func constraints, one corner, as the worst-path report does; sign-off extracts its own parasitics. On release 2.2 both give +57.6 ps. The check stands as the judge of the target, so the item stays open; no path was reconciled arc by arc.
     - table-loop check; sign-off slack
   * - 106
     - The worst-path table by class leaves out the design's worst path: the flow's WNS of +31.7 ps lies under every class entry.
     - low
     - By the worst-path report the worst ``clk_core`` path is the table loop (+32.9 ps), and the flow's +31.7 ps is on its own constraints. No write-path class was added.
     - worst-path report
   * - 107
     - The record gave no hold-buffer share, and finding 19 named the wrong margin for run 91.
     - low
     - The record gives 2.35% (run 103), split by the hold-share check into macro inputs 0.29%, ports 0.46%, shift paths 0.43%, ring crossings 0.14% and paths within a domain 1.03%. Finding 19 is corrected. The fall from 3.56% was not traced to a source.
     - hold-share check
   * - 108
     - A renamed view that still declared ``kaval_dte`` would map back to itself, equal the signed-off view, and pass; the cross-level check reads no Liberty, SPEF or SDC.
     - high
     - The comparison also counts each name declaration and fails on one that still reads the old name: an unrenamed shift-mode fast Liberty file and an unrenamed SPEF fail it ("0 declarations ... expected 1", "a declaration still reads ..."). The cross-level check still reads only LEF, netlists and GDS; open.
     - hand-off comparison
   * - 109
     - The derivative's hand-off folder also holds the signed-off ``kaval_dte`` views, and ``scan_chains.tsv`` carries no cell name, so a flow that gathers the folder by pattern meets a second ``kaval_dte``.
     - medium
     - The integration notes list the views to take by name. The signed-off views stay in the folder and the chain file keeps its name; open.
     - integration notes, section 9
   * - 110
     - Release 2.2's GDS keeps the router's generic via-cell names, which any other block routed by the same tool can share with other shapes.
     - low
     - Open; the integration notes name the case. Only the two levels are read together.
     - none
   * - 111
     - The netlist module ``kaval_dte_b12`` has no RTL module of that name, and the bank count comes from a compile-wide define, so one chip simulation of both clusters gives all instances one count.
     - medium
     - The top's ``NUM_BANKS`` parameter can be set per instance; the integration notes map ``kaval_dte_b12`` to ``kaval_dte`` with ``NUM_BANKS`` = 12. No two-instance simulation was run; open.
     - integration notes, section 9
   * - 112
     - The derivative's integration figures lack release 2.2's insertion and port-slack tables, and the order of the two clocks' means is reversed (``clk_core`` later by 19.7 ps at SS).
     - low
     - Open; the integration notes give the means and the sign-off figures only.
     - none
   * - 113
     - The README did not say that release 3.1 is not signed off while the table loop stands in signoff/pending, and runs 102 to 104 had no rows.
     - medium
     - The README's releases section says so, and runs.rst holds runs 80 to 105 with both final DEF checksums.
     - README; runs.rst

Findings 104, 105, 108, 109, 111 and 112 are closed in release 3.2
(section 14); 103 and 110 stay open.

14 Review of the derivative's loop and hand-off completion
==========================================================

Release 3.2 takes the hold cells off the derivative's table loops in a
stage after routing, on release 3.1's routed layout, and completes its
hand-off (block specification, section 14.8). The plan's own review of
the change raised the five findings below, 22 to 26 of the plan's
numbering. Each outcome was checked on run 107's layout, which ended
SIGNOFF PASS in the same run, unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 22
     - The 8 ps between the loop check and sign-off was put down to via resistances without a finding, and the records show no fixed offset; a change of extraction alone could lift bank 6 past +40 ps with its hold cells still in the loop.
     - high
     - Named first, on run 98, on three paths: the check's worst of banks 5 and 6 and sign-off's worst of bank 6. The project's timing on sign-off's SS parasitics gives sign-off's figures (+52.40, +44.09 and +40.69 ps; the last two equal sign-off's own path reports within 0.05 ps a cell), so on each path the parasitics are the whole gap (8.3, 11.2 and 7.2 ps). On the flow's parasitics the data-path cells are 6.4 to 10.4 ps slower and the capture clock up to 1.6 ps earlier, because the flow's extraction gives every net more capacitance (sign-off's is 0.87 times the flow's, median over all nets); table read, pessimism credit, setup time and uncertainty agree within 0.2 ps. Each bank's worst on the check sits 3.2 to 8.3 ps under its worst on sign-off's parasitics; at seven banks 8.7 to 14.0 ps, so "+57.6 ps on both" had compared different paths. The extraction was not changed: it is pessimistic for setup, and the check still reads it. Bank 6 passes with no hold cell in any loop (+80.2 ps on the check in the release run, run 113, +86.2 ps on sign-off's parasitics).
     - runs/18_loop_hold.rst (timer gap; 18_arcs_bank5.tsv, 18_arcs_bank6.tsv); table-loop and loop-hold-cells checks
   * - 23
     - Hold repair runs before routing and legalisation, and every change there drew a new routed tree; both stages are shared with release 2.2.
     - high
     - The fix is a stage after the routed repair (``5_4_loop_hold``), named as fill's source in the derivative's settings only. It checks that its start is run 98's ``5_3_eco.def`` (9b70a9e8...), which the flow rebuilt byte for byte in runs 106 and 107, removes the 67 hold cells of the loop cones, and pads the short paths on their own legs (11 cells). Release 2.2 keeps fill on ``5_3_eco`` and its final DEF (df88122e...).
     - clock-hold and loop-hold-cells checks; ``make signoff`` (runs 112, 113)
   * - 24
     - Nothing held the clock cells while the ECO legalised, a new cell could push one and reroute its net, and the skew had 4.1 ps of room.
     - medium
     - Every cell that a clock passes (1,532) is fixed and every clock net (1,536) marked so that the router keeps its wires; all other cells are locked while the new ones are placed, and the stage fails if a clock cell moved or changed. The clock-hold check compares the clock cells' places and the clock nets' DEF wiring with the start and every sink's arrival at SS, TT and FF in func and shift mode: largest shift +0.035 ps, no trim. It failed on a copy with one pad moved by 1 nm and one leaf net's capacitance tripled, and on one with one point of one clock net's wiring moved by 1 nm alone.
     - clock-hold check
   * - 25
     - The finish and ECO stages serve both levels and release 2.2's trims are counted from the extracted lead, so an extraction change there could change release 2.2's DEF.
     - medium
     - No extraction was changed. The new stage is the derivative's alone, and the finish stage reads the database the level names. Run 98's own figures were taken before any repair on both extractions (runs/18_loop_hold.rst, per bank).
     - ``make signoff`` (release 2.2's checksum)
   * - 26
     - The locked bench fixes its bank count at compile time, so the two-instance chip simulation cannot run on it.
     - low
     - A separate bench (``tests/cases/two_cells_tb.sv``) compiles ``kaval_dte`` at 7 banks and the RTL module ``kaval_dte_b12`` together, checks each ATB stream byte for byte against the reference model at its own count and each GEOMETRY, and runs in CI. It failed with the module set to 11 banks (GEOMETRY reads 11, 16,465 of 17,522 stream bytes differ). The ``kaval_dte_b12`` hand-off netlist is proved equal to that module by the equivalence tool.
     - two-cells check and its probe (CI); equiv-cell check

The result was then reviewed independently, from the requirements, the
plan and the project's documents alone, with the scripts they name read
to check each claim and the figures recomputed from the documents. Its
findings are 114 to 129.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 40 18

   * - No.
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 114
     - The gap was named on the check's worst path of bank 6 (+44.09 ps on sign-off's parasitics), not on sign-off's worst path of that bank (+40.7 ps), which was never compared arc by arc.
     - high
     - Sign-off's worst bank-6 path (to ``result_predicted_low[38]``) is now compared in three columns: flow's parasitics +33.44 ps, sign-off's +40.69 ps, sign-off's own report +40.70 ps (0.05 ps a cell at most). Its 7.2 ps are 6.4 ps of cells, 1.6 ps of capture clock and 0.55 ps of launch clock, the parasitics alone. The +44.09 ps is sign-off's figure of the check's worst path, and the record says so.
     - runs/18_arcs_bank6_signoff_worst.tsv
   * - 115
     - The gap was given as 11 ps (README) and 8 to 14 ps (README, specification), the seven-bank range; per bank it is 3.2 to 8.3 ps on run 98, and the clocks differ by 1.6 ps, not within 0.2 ps.
     - medium
     - The documents give 7.2 to 11.2 ps on the same path, 3.2 to 8.3 ps between each bank's worst paths (3.2 to 7.1 ps on run 107), and the clock terms; the claim that the gap grows with the path's length was taken out.
     - README; block specification, section 14.8; runs/18_loop_hold.rst
   * - 116
     - Release 2.2's rebuild byte for byte and its new sign-off were claimed without a run after the flow changed.
     - medium
     - Release 2.2 is rebuilt and judged again in the release run of release 3.2: run 112 rebuilt its final DEF byte for byte (df88122e...) and ended SIGNOFF PASS with 30 checks and every project check passed, and run 114 applied the release bars to that build.
     - ``make signoff`` (runs 112, 113); release bars (runs 114, 115)
   * - 117
     - The integration notes and this review called run 107's layout signed off, while the README said the release run had not been made.
     - medium
     - The documents say SIGNOFF PASS in run 107; the release is signed off by its ``make signoff`` and release bars, which the README names.
     - README, releases
   * - 118
     - Run 107 passed 29 checks where the other runs passed 30, with no reason given.
     - medium
     - Run 107 wrote the record, and the record check is not applicable in a run that writes it; the record names it. Runs 106, 112 and 113 count 30.
     - runs/18_loop_hold.rst
   * - 119
     - The hand-off SPEF is the flow's extraction, which reads hold about 3 ps better than sign-off on the padded legs, and the notes' +12.3 ps port hold lies under the +12.5 ps worst hold they quote.
     - medium
     - The integration notes name the SPEF's extraction and its measured bias against sign-off's (setup 7 to 11 ps pessimistic on the loops, hold about 3 ps optimistic on the short legs), and say that the port table times the view's SPEF while +12.5 ps is sign-off's worst on its own parasitics.
     - integration notes, section 9
   * - 120
     - No hold figure at TT was given.
     - low
     - Run 107's sign-off gives hold at TT of +23.3 ps in both modes, +27.0 ps on the loop registers.
     - runs/18_loop_hold.rst
   * - 121
     - The loop-hold-cells check found hold cells by the repair's names only.
     - low
     - It also counts HB delay cells by master; with every hold cell of run 98 renamed it failed on banks 0, 4, 5, 6 and 7 by delay cells alone.
     - loop-hold-cells check
   * - 122
     - The stage hashed ``5_3_eco.def`` and read ``5_3_eco.odb``.
     - low
     - The stage writes the DEF of the database it read and compares that; on run 107's build it wrote 9b70a9e8... again.
     - the stage's guard
   * - 123
     - The stage's rule did not name ``flow/loop_cone.tcl``, which it sources.
     - low
     - The rule names it and the extraction hook.
     - Makefile
   * - 124
     - The record compared instance counts of two counting rules (72,820 and 72,778).
     - low
     - The record gives the spare check's counts on both sides (72,834 and 72,778) and says that rows 101 to 105 counted 14 fewer.
     - runs/18_loop_hold.rst
   * - 125
     - Finding 24 quoted run 106's clock shift, the wiring comparison was never seen to fail alone, and shift-mode arrivals were not compared.
     - low
     - Finding 24 gives run 107's +0.035 ps; the check compares shift mode too and failed on one moved wiring point alone.
     - clock-hold check
   * - 126
     - The global-route target was judged on stage 5_1's count, which the stage cannot change.
     - low
     - Open. The stage's incremental route reports no count against the adjusted capacity; the record lists the nets it changed (those of 78 cells and 34 more) and gives 391 as stage 5_1's.
     - runs/18_loop_hold.rst
   * - 127
     - The documents gave three insertion figures (320/300, 316.4/296.7 and 307.3/284.9 ps at SS) without their sources.
     - low
     - The README names each: the clock-tree check, the flow's own timing and flat timing of the hand-off views, with the hand-off's order (``clk_core`` 22.4 ps after ``clk_atb``).
     - README
   * - 128
     - The equivalence check was seen to fail only by a missing macro and a time-out.
     - low
     - With the output buffer of ``atb_valid`` made an inverter in a copy of the hand-off netlist the tool answered not equivalent in 52 s.
     - equiv-cell check
   * - 129
     - The new stage called the router's own extraction commands outside tools/.
     - low
     - The stage takes them from a hook, ``tools/extraction.tcl``; the finish, routed-repair and ECO stages keep theirs so that release 2.2 rebuilds byte for byte, and the README lists that.
     - tools/README.rst

