.. ============================================================================
.. 01_bank_count.rst
.. Bank count from the first placement
.. ============================================================================

===========================
Runs 1 to 3: bank count
===========================

The specification sets ``NUM_BANKS`` within 6 to 12 from the first
placement with repair, to come nearest 48,000 placed instances. The three
smallest counts were taken through synthesis, floorplan and placement with
``repair_design`` at commit df88a94 (``make place PARAMETERS=NUM_BANKS=N``).
Larger counts only move further from the target.

The results are below.

===== ================= ========= ================ ================
Banks Synthesised cells Registers Placed instances Off the target
===== ================= ========= ================ ================
6     40,603            10,156    45,422           -2,578
7     43,908            10,844    49,096           +1,096
8     44,916            11,532    50,448           +2,448
===== ================= ========= ================ ================

Seven banks come nearest, so ``NUM_BANKS`` is 7: a column of four macros and
one of three. Each bank costs about 2,500 cells, but a bank count that is
not a power of two adds division logic in C1 and a wider return select, so
7 banks save only 1,000 synthesised cells against 8.

The worst clk_core path at 7 banks after placement is the C4 return select
(-122.8 ps), where weak xp33 gates drive the long wires from the bank engines of
both columns. Placement ran ``repair_design`` only, with no timing repair,
and at 8 banks the same path met with 11.6 ps to spare. Timing repair after
placement is the next step for this path.

The synthesis figure of 11,532 registers at 8 banks is above the first
estimate of 8,000 to 10,000 flip-flops (block specification, section 6), because the C1-to-C5 delay line carries the whole
slot record (2,668 flip-flops).
