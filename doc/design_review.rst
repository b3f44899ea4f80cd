.. ============================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ============================================================================

=====================
Design review
=====================

1 First review of the plan
==========================

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below was
fixed in the plan before the RTL was written. The last column names the bench
run (``+test=NAME``) or flow run that covers it.

=== ============================================================ ======== ============================================================ ==============================
No. Failing case                                                 Severity Fix                                                          Covered by
=== ============================================================ ======== ============================================================ ==============================
1   Sync missed the bypass registers and the pending write, so   high     Sync boundary travels with the marked group; at C2 it clears  sync_interval
    the group after a sync was sent as predicted from a stale             valid bits, empties both bypass registers and cancels the
    entry that the decoder had cleared                                    pending valid set; clear wins over set
2   Overflow recovery never settled: cold groups of 25 B against high     Tag misses sent as deltas from the previous traced address;    overflow, cold_loop
    16 B in and 4 B out re-overflowed, and a loop of 12 or more           staging sized for the burst; drop until the buffer is half
    PCs never predicted                                                   empty, then sync with reserved space
3   The decoder could not realign operations with PCs after      high     Overflow packet carries the dropped count; sync carries the    overflow
    dropped groups                                                        operation number
4   One upper-byte register failed stack and heap loops           medium   Four region registers allocated in C1 from addresses alone     regions
5   The first index aliased for 6, 10 and 12 banks                medium   Bank is w[15:0] mod NUM_BANKS, row and tag from the quotient   index
6   A reset of one domain left pointers and configuration         high     Registered resets cross as timed paths; pointers set equal;    resets
    inconsistent                                                          configuration handshake repeated without end
7   Ports accepted transfers while their logic was in reset       medium   Synchronisers assert asynchronously and gate the ports         resets, reset_min
8   Lost-operation count could not cross as a toggle with held    medium   Snapshot by request and acknowledge into a hold register      overflow
    data
9   Sizing could push NUM_BANKS past what the floorplan holds     high     Columns of at most four macros by rule; CI floorplan check     CI floorplan check
10  The bank channel was overfilled                               high     Columns back to back, engines on both outer sides, density    CI floorplan check
                                                                          per region checked
11  Hold buffers over 8% of cell area on the plan's own figures   high     Early macro clocks, HB cells for hold only, chains ordered     hold-share script (routed run)
                                                                          by clock-gate group
12  The loop budget left out skew and clock-path OCV              medium   722 ps carried in the specification; engine on the macro's     bank engine synthesis, sign-off
                                                                          clock leaf                                                    setup at SS
=== ============================================================ ======== ============================================================ ==============================

2 Review of the changed plan
============================

The trace format, region rule, sync marking and reset handling were changed
from the first plan before the RTL was written. A reviewer with no part in
them worked cases through the requirements and the changed plan. The
findings and their fixes are below.

=== ============================================================ ======== ============================================================ ==============================
No. Failing case                                                 Severity Fix                                                          Covered by
=== ============================================================ ======== ============================================================ ==============================
13  After a reset of clk_atb or clk_ring, beats left with the    high     The ATB side sends nothing after its reset until it has the   resets
    reset ATB_ID, which is another core's ID                              configuration, and takes a new ATB_ID only with an empty
                                                                          buffer
14  A stack and heap loop overflowed staging in the fourth group  high     Partly fixed. A region's last address as the base was tried   regions, workload
    after every sync, because tag misses took deltas across               and withdrawn, because the decoder cannot know an address's
    regions, and 80% of operations were lost                              region before decoding it. Tag misses now take the previous
                                                                          address of the same kind (load or store). A cold loop that
                                                                          mixes regions within loads still sends long records, and
                                                                          staging (16 B a cycle into the buffer) overflows on it
15  Half the buffer at resume was less than a 256-PC loop's       high     Resume at 4 words or fewer; SYNC_INTERVAL resets to 1024;     overflow
    warm-up, and the default sync interval of 256 overflowed it           the working-set limit stated
16  A sync clear on the C2 edge let two older writes land after   medium   The marked group's lookup sees every entry invalid, and the   sync_interval
    it                                                                    valid sets of both groups still in flight are cancelled
17  A decoder could read a sync after a cut group as record       medium   The decoder looks ahead for the sync opening and discards a    resets
    data                                                                  cut group
18  A copy loop with two iterations per group sent conflicted     medium   The base of a conflicted slot is the earlier slot on the same  workload
    slots as 3-byte deltas across arrays                                  bank
19  A reset during a flush left atb_afready undefined             medium   A core reset completes the flush; an ATB reset ends it        flush
20  After an ATB reset the stream started with an overflow        low      No overflow packet after a reset; discarded bytes are not      resets
    packet, whose zeros broke the zero-run bound                          counted
21  The overflow count left out groups dropped after the resume   low      The count covers drops up to the resume; the sync's            overflow
    request                                                               operation number places the decoder
22  The held beat on a core reset depended on the reset's phase   low      Rule stated against the first clk_atb edge that sees the      resets
                                                                          core logic reset
23  A short core reset during a snapshot could mix hold values    low      A core reset leaves the hold register and its acknowledge     overflow
                                                                          alone
24  ENABLE off and on within one handshake period was never seen  low      An epoch bit toggles with each enabling write                 enable
25  The macro clock could not both share the engine's leaf and    low      Macros one tree level early; the sentence on a shared leaf     hold-share script (routed run)
    be one level early                                                    removed
=== ============================================================ ======== ============================================================ ==============================

Cases the reviewer worked through and found sound include the zero-run bound
of the stream, the absence of a false sync in normal traffic, the chunk and
staging sizes, the region rule across syncs and conflicts, dropped groups,
both bypass levels, the table-loop budget, the outline and pin counts, and
the configuration handshake under a core reset.

3 Cases from a second reading of the plan
=========================================

Five further cases were raised by reading the plan and the requirements.
Each was checked against the design as built, and the results are below.

=== ============================================================ ======== ============================================================ ==============================
No. Case                                                         Severity Outcome                                                      Covered by
=== ============================================================ ======== ============================================================ ==============================
26  A sync marked in C2 came after C1 had matched the group's      high     Handled by design: the sync is marked in C1 before the region  regions
    upper byte against the old region registers                           lookup and travels with the group
27  An address could load its own upper byte into a region         high     Handled by design: a hit needs the region to match before the  regions
    register and then count as predicted                                  operation's own replacement
28  A core reset withdrew an offered ATB beat and reached           high     Handled by design: resets cross only as registered signals,    resets
    clk_atb flops asynchronously                                          and an offered beat is held until accepted
29  After a one-domain reset the decoder could not find the sync   high     Handled by design: the sync opening cannot occur elsewhere,    resets
    or its place in the operation sequence                                and the sync carries the operation number
30  Trace never resumed after overflow with a partial word left     high     Handled by design: resume needs fewer than 16 bytes in         overflow
    in staging                                                            staging, and the overflow packet follows them
=== ============================================================ ======== ============================================================ ==============================
