.. ============================================================================
.. interface.rst
.. Kaval-DTE ports, registers, trace format and table rules
.. ============================================================================

=========================
Kaval-DTE interface
=========================

Kaval-DTE takes up to four load and store operations per ``clk_core`` cycle
from one core's commit stage, predicts each address from a PC-indexed stride
table and sends only the mispredictions, as deltas, over a 64-bit AMBA ATB
port. The debug host's decoder keeps an exact copy of the table, so every rule
in sections 4 to 7 is part of the trace format. This document gives what is
seen at the ports and in the registers, fully enough to verify from.

1 Ports
=======

1.1 Port list
-------------

The ports are listed below by interface. Slot ``i`` of a commit bus uses bits
``[48*i+47:48*i]`` of ``cmt_pc`` and ``cmt_addr`` and bits ``[3*i+2:3*i]`` of
``cmt_size``.

================== ====== ===== ========= ==================================================
Port               Dir    Width Clock     Meaning
================== ====== ===== ========= ==================================================
clk_core           in     1     .         Core clock, 1 GHz (900 MHz up to release 1.2)
rst_core_n         in     1     async     Core domain reset, active low
cmt_valid          in     4     clk_core  Slot holds a committed load or store
cmt_pc             in     192   clk_core  PC of each slot
cmt_addr           in     192   clk_core  Virtual address of each slot
cmt_size           in     12    clk_core  Access size of each slot, log2 of bytes (0 to 4)
cmt_store          in     4     clk_core  1 for a store, 0 for a load
cmt_ctx            in     16    clk_core  Context ID of the cycle's group
clk_atb            in     1     .         Trace clock, half clk_core, same PLL
rst_atb_n          in     1     async     Trace domain reset, active low
atb_data           out    64    clk_atb   Trace data, byte 0 in bits 7:0
atb_bytes          out    3     clk_atb   Valid bytes of the beat minus one
atb_id             out    7     clk_atb   Trace source ID (register ATB_ID)
atb_valid          out    1     clk_atb   Beat valid
atb_ready          in     1     clk_atb   Beat accepted
atb_afvalid        in     1     clk_atb   Flush request
atb_afready        out    1     clk_atb   Flush done, one cycle
clk_ring           in     1     .         Register ring clock, 100 MHz, asynchronous
rst_ring_n         in     1     async     Ring domain reset, active low
ring_in_data       in     8     clk_ring  Ring byte in
ring_in_frame      in     1     clk_ring  Ring byte in belongs to a frame
ring_out_data      out    8     clk_ring  Ring byte out
ring_out_frame     out    1     clk_ring  Ring byte out belongs to a frame
scan_clk           in     1     .         Test clock, replaces all three in shift
test_mode          in     1     static    Selects scan_clk, holds the resets released
scan_en            in     1     scan_clk  Shift enable
scan_in            in     8     scan_clk  Chain inputs
scan_out           out    8     scan_clk  Chain outputs
================== ====== ===== ========= ==================================================

A size code of 5 to 7 is reserved and is treated as 0. ``cmt_pc``,
``cmt_addr``, ``cmt_size`` and ``cmt_store`` of a slot whose valid bit is 0
are ignored. The commit port has no ready signal. Every operation offered
while the core domain is out of reset is either traced, filtered out by the
configuration, or dropped and counted (section 6.3).

1.2 ATB rules
-------------

The ATB master follows the AMBA ATB protocol. Once ``atb_valid`` is 1,
``atb_valid``, ``atb_data``, ``atb_bytes`` and ``atb_id`` hold until a cycle in
which ``atb_ready`` is 1. ``atb_bytes`` is 7 on every beat but the last beat
of a flushed partial word. Bytes of the trace stream are sent in order, byte
0 of a beat first. ``atb_id`` is the value of register ATB_ID. The ATB side
takes a new value only while the packet buffer is empty, so every byte leaves
with the ID that the ATB side held when the byte was written into the packet
buffer. After its own reset the ATB side
sends nothing until it has received the configuration.

A flush request (``atb_afvalid`` = 1, held until ``atb_afready``) is answered
when every byte that the encoder had accepted before the request has been
sent, including bytes of a partial 16-byte word. ``atb_afready`` is then 1
for exactly one cycle. Whether bytes of a group that enters the packer in the
same cycle as the request are sent before ``atb_afready`` is not specified.
A flush covers every operation offered at least 16 ``clk_core`` cycles
before ``atb_afvalid`` rises. Whether it covers later ones is not specified.
``atb_afready`` follows within 42 ``clk_atb`` cycles of the request, plus one
cycle for each beat waiting at the request and one for each cycle in which
``atb_ready`` is 0.
A reset of ``clk_core`` during a flush does not end it, and ``atb_afready``
follows within 40 ``clk_atb`` cycles of the held beat's acceptance
(section 3.1), plus the cycles in which ``atb_ready`` is 0. A reset of
``clk_atb`` ends the flush
without ``atb_afready``, and the requester starts again after the reset.

2 Register ring
===============

2.1 Frames
----------

The ring carries frames of exactly six bytes on six consecutive ``clk_ring``
cycles with ``ring_in_frame`` at 1. At least one idle cycle separates two
frames. Every byte is forwarded to ``ring_out_data`` one ``clk_ring`` cycle
after it arrives, with ``ring_out_frame`` delayed alike. The node changes
only the bytes named below. Between frames, while ``ring_out_frame`` is 0,
the value on ``ring_out_data`` is not specified (an idle byte may leave
changed by the hop rule), and the next node ignores it.

The frame bytes are listed below in the order sent.

===== ========= ==========================================================
Byte  Name      Meaning
===== ========= ==========================================================
0     hop       Bit 7 is the done flag, bits 6:0 the hop count
1     command   Bit 7 is 1 for a write, bits 6:0 the register address
2 - 5 data      32-bit data, least significant byte first
===== ========= ==========================================================

A node that receives a frame whose done flag is 1 forwards it unchanged. With
the done flag 0 and a hop count above 0 it forwards the hop byte less one. With
the done flag 0 and a hop count of 0 the frame is the node's own: the node
forwards the hop byte as 0x80 and executes the command. For a read, bytes 2 to
5 leave with the register's value, which is 0 for an unused address. For a write, the
data bytes leave unchanged, and the register takes the data after byte 5 has
arrived. A frame that ends before its sixth byte is forwarded but not
executed: no register changes, and a read's data bytes may leave with the
register's value. A frame longer than six bytes is executed as its first six. Bytes
past the sixth are forwarded unchanged.

The node counts bytes from the first cycle in which it sees ``ring_in_frame``
at 1 with its port enabled, and only from a cycle whose previous
``ring_in_frame`` it saw at 0.

After a reset of ``clk_ring`` (section 3.1) the port enables on a
``clk_ring`` edge, and the first byte that the node can take is the one that
it samples on the next edge. Call that edge E1. With R1 the first rising
edge of ``clk_ring`` at which the synchroniser's first stage sees
``rst_ring_n`` high, E1 is edge R4. The library gives that stage no
recovery time, so where ``rst_ring_n`` rises so close to an edge that the
stage may or may not take it, R1 and E1 may each be one edge later, and a
host counts its cycles from the later edge. The node treats a frame by the
strobe that it sampled on the last edge before E1, while its port was still
disabled, as listed below.

* The strobe was 0 there. A frame whose byte 0 arrives at E1 or later is
  taken as every other frame: it is forwarded with its hop byte counted and,
  if it is the node's own, executed.
* The strobe was 1 there: a frame was already open. That frame is dropped
  whole. None of its bytes is executed, no register changes, and none
  leaves with ``ring_out_frame`` at 1, so the frame does not come back to
  the host and no later node sees a part of it. A dropped byte still
  passes to ``ring_out_data`` unchanged one cycle later, with the strobe at
  0. The node drops bytes until it samples the strobe at 0 with its port enabled,
  and takes the next frame whose byte 0 follows that idle cycle.

The cases that follow from these rules:

* A strobe held at 1 across the enable and then released: every byte up to
  the release is dropped, and the next frame after at least one idle cycle
  is answered exactly.
* A strobe stuck at 1: nothing is executed and ``ring_out_frame`` stays 0
  for as long as the strobe stays 1.
* A second reset while a frame is being dropped: the node is in reset again,
  and the rules above apply from its end. A frame that runs into a reset
  ends there and is not executed, and what is left of it after the reset is
  dropped.
* Scan shift and ``test_mode``: the byte counter is a scan register and is
  loaded by the shift alone. While ``test_mode`` is 1 the resets are held
  released (section 1.1), so ``rst_ring_n`` has no effect and no enable
  takes place. A scan load leaves the counter, like every register, at the
  value shifted in, so a frame can be taken from its middle after
  ``test_mode`` falls. ``rst_ring_n`` must therefore be held low for its
  minimum length after ``test_mode`` falls and before the ring is used,
  and the rules above then apply from that reset's end.

The host's rule that remains: a frame sent so that its byte 0 arrives before
E1 may be dropped, and is then not returned. A host whose first frame
brings byte 0 on R4 or later, counted from the later edge where the
release is close to one, has it taken; that is the rule of releases 1.0 to
2.0, three ``clk_ring`` cycles after ``rst_ring_n`` rises. A host that sends
a frame earlier waits for it to come back and sends it again when it does
not, since it may be dropped but is never executed in part. A host still accepts a read only from
a returned frame of six bytes whose hop byte is 0x80, since a frame that
ends before its sixth byte is forwarded but not executed.

Releases 1.0 to 2.0 counted from the first cycle with the port enabled,
whatever the strobe had been, so a frame already open when the port enabled
was taken from its middle, and its tail could come back as a short frame
with another register's value.

2.2 Registers
-------------

The registers are listed below. Unused bits read 0 and ignore writes.

======= ============== ====== ========== =============================================
Address Name           Access Reset      Meaning
======= ============== ====== ========== =============================================
0x00    CTRL           RW     0x00000006 Bit 0 ENABLE, bit 1 LOAD_EN, bit 2 STORE_EN
0x01    CTX_MATCH      RW     0x00000000 Bits 15:0, context value to trace
0x02    CTX_MASK       RW     0x00000000 Bits 15:0, context bits compared
0x03    SYNC_INTERVAL  RW     0x00000400 Bits 15:0, traced groups between syncs, 0 is off
0x04    ATB_ID         RW     0x00000010 Bits 6:0, ATB trace source ID
0x05    SNAPSHOT       RW     0x00000000 Write: take a status snapshot. Read: bit 0 busy
0x06    LOST_OPS       RO     0x00000000 Traced operations dropped, from the snapshot
0x07    OVERFLOWS      RO     0x00000000 Overflow events, from the snapshot
0x08    IDENT          RO     0x4B445445 Identification
0x09    GEOMETRY       RO     0x01008007 Table geometry and trace format, from release 1.2
======= ============== ====== ========== =============================================

Addresses 0x0A to 0x7F are unused and read 0. A write to a read-only or
unused address is ignored, and its data bytes leave unchanged.

GEOMETRY is present from release 1.2 on. Releases 1.0 and 1.1 have no
register at 0x09 and read 0 there. GEOMETRY is a constant of the build, with
the fields listed below. Its reset value above is that of the built
``NUM_BANKS`` of 7. A build at another bank count reads that count in
BANKS, so a debug host can configure its decoder from the block alone. The
twelve-bank derivative of release 3.0 reads 0x0100800C. The stream carries
no bank count, so a decoder must read GEOMETRY before it decodes, and a
decoder written for releases 1.0 and 1.1, which assumes 7 banks, must not
be used on the derivative.

====== ======= ===== ==========================================================
Bits   Field   Value Meaning
====== ======= ===== ==========================================================
7:0    BANKS   7     ``NUM_BANKS``, the table banks of section 4.2 (12 on the
                     twelve-bank derivative)
23:8   ROWS    128   Entries of each bank, one a row, 128 in format 1
31:24  FORMAT  1     Revision of the trace format, sections 4 to 7
====== ======= ===== ==========================================================

FORMAT covers every rule that a decoder mirrors: the table and its updates,
the stream, packing and overflow, and the fields of GEOMETRY. It is raised
by any change that a decoder would see. Revision 1 is the format of releases
1.0 to 1.2. A decoder takes the 0 that releases 1.0 and 1.1 read at 0x09 as
7 banks of 128 entries in format 1. A decoder refuses a
FORMAT that it does not know, BANKS outside 6 to 12, and ROWS other than 128
in format 1, rather than decode on a guess.

The configuration registers (0x00 to 0x04) reach ``clk_core`` and ``clk_atb``
by a request and acknowledge handshake that each domain repeats without end.
A write takes effect in both domains within 24 ``clk_ring`` cycles after byte
5 of its frame. Until a domain has received the configuration after its own
reset, it acts as if every configuration register held its reset value. The
first capture after a domain's reset brings a configuration that the ring
held after that reset ended. It comes between two of the domain's own cycles
and 24 ``clk_ring`` cycles after the reset ends, or after the end of a reset
of ``clk_ring`` where that is later, so whether an operation offered in
that window is traced is not specified.
Every write of CTRL that sets ENABLE while it is 0 also toggles an epoch bit
that travels with the configuration, so ``clk_core`` sees the restart even
when ENABLE was 0 for too short a time to reach it.

LOST_OPS and OVERFLOWS count in ``clk_core`` and saturate at 0xFFFFFFFF. A
write to SNAPSHOT sets busy and asks ``clk_core`` to copy both counters into
a hold register. Once ``clk_core`` has acknowledged, the ring copies the hold
register into LOST_OPS and OVERFLOWS and clears busy, within 24 ``clk_ring``
cycles of the write. LOST_OPS and OVERFLOWS change only then, so a read always
returns a value that the counters held at one ``clk_core`` edge. A write to
SNAPSHOT while busy is ignored. A reset of ``clk_core`` clears the counters
but not the hold register or its acknowledge, so a snapshot under way is not
disturbed. The 24-cycle bound does not hold while ``rst_core_n`` is low.

3 Resets and clocks
===================

3.1 Reset of one domain
-----------------------

Each reset asserts asynchronously at its port and releases on its own clock
after two flip-flop stages. The minimum lengths below let every synchroniser,
pipeline and handshake of the domain clear.

========== =============================== ===================================
Reset      Minimum low time                What it clears
========== =============================== ===================================
rst_core_n 4 clk_atb cycles (8 clk_core)   Capture to packer, counters, write pointer
rst_atb_n  4 clk_atb cycles (8 clk_core)   Read pointer, ATB master, flush
rst_ring_n 4 clk_ring cycles               Ring node and its registers
========== =============================== ===================================

While a reset is low, no port of its domain completes a transfer. The commit
port ignores ``cmt_valid``, ``atb_valid`` and ``atb_afready`` are 0, and
``ring_out_frame`` is 0 with incoming frames ignored. Each domain leaves reset
two to three of its own cycles after its reset pin rises.

A reset of ``clk_core`` or ``clk_atb`` alone empties the packet buffer (both
pointers equal) and clears the staging buffer. A beat that the ATB master
offers at the first ``clk_atb`` edge that sees the core logic reset is held
until ``atb_ready`` accepts it, and the rest of its word is discarded. No beat
is withdrawn. The core domain then drops every traced group as after an
overflow (section 6.3) until it may resume, and the stream after the reset
starts with a sync packet, with no overflow packet (section 5.3). Operations
whose bytes a reset discards are not counted in LOST_OPS. Whether LOST_OPS
counts a traced group committed within 16 ``clk_core`` cycles of the
assertion of a reset of ``clk_atb`` is not specified. Later ones, until the
stream resumes, are counted. A reset of
``clk_core`` also clears the configuration that the core domain holds, which
it requests again. A reset of ``clk_ring`` alone returns every register to its
reset value, and the handshake carries ENABLE = 0 to the other domains.

A decoder that lost framing, for instance after a reset, finds it again at
the next sync packet, whose opening cannot occur anywhere else in the stream
(section 5.4).

3.2 Clocks
----------

``clk_atb`` runs at half the frequency of ``clk_core`` with rising edges
aligned at the pins. The packet-buffer pointers and reset indications cross
between the two as timed synchronous paths. ``clk_ring`` is asynchronous to
both. In shift mode (``test_mode`` = 1) ``scan_clk`` clocks every register.

4 Filtering and the stride table
================================

4.1 Groups and filtering
------------------------

A group is the set of slots offered in one ``clk_core`` cycle. Slot 0 is the
oldest operation and slot 3 the youngest. A slot is traced when ENABLE is 1,
its valid bit is 1, LOAD_EN (for a load) or STORE_EN (for a store) is 1, and
``(cmt_ctx & CTX_MASK) == (CTX_MATCH & CTX_MASK)``. A traced group has at
least one traced slot. Groups without a traced slot leave no trace and change
no state. Changes of CTX_MATCH, CTX_MASK, LOAD_EN, STORE_EN and
SYNC_INTERVAL while ENABLE is 1 take effect at a group boundary that is not
specified. A decoder needs them
changed with ENABLE at 0 to follow the filter exactly.

Traced operations are numbered from 0 in program order. The number restarts at
0 when ENABLE rises in ``clk_core`` or the enable epoch changes (section 2.2),
and after a reset of ``clk_core``, and
counts every traced operation, dropped ones too, modulo 2^32.

4.2 Index
---------

The table has ``NUM_BANKS`` banks of 128 entries. With the word address
``w = PC[47:2]``, ``m = w[15:0]``, the bank is ``m mod NUM_BANKS`` and the
quotient ``q = m div NUM_BANKS`` gives the row ``q[6:0]`` and the tag
``q[12:7]``. With 6 or 7 banks the quotient has 14 bits, and the tag is
``q[12:7] ^ {5'b0, q[13]}``. For 8 banks this is bank PC[4:2], row PC[11:5]
and tag PC[17:12]. The block is built with ``NUM_BANKS`` = 7, and its
derivative with 12, where the quotient has 13 bits and the tag is
``q[12:7]`` with no fold. A decoder must use the value that GEOMETRY gives
(section 2.2).

4.3 Entries
-----------

Each entry holds a valid bit, a 6-bit tag, the address bits 39:0 of its last
access, a 16-bit signed stride, a 2-bit confidence and a 2-bit region index.
All entries are invalid after a reset and after every sync.

4.4 Region registers
--------------------

Four region registers R0 to R3 each hold an address byte 47:40 and a valid
bit, with a 2-bit replacement pointer. All are invalid and the pointer is 0
after a reset and at every sync. Each traced operation, in slot order within
its group, looks them up with ``A[47:40]``:

* If some valid ``Ri`` equals ``A[47:40]``, the lowest such ``i`` is the
  operation's region and the operation is region-matched.
* Otherwise the register at the pointer takes ``A[47:40]`` and becomes valid,
  its index is the operation's region, the pointer increments modulo 4, and
  the operation is not region-matched.

An operation sees the registers as the earlier slots of its group left them.
The region snapshot of an operation is the contents of R0 to R3 before its own
lookup.

4.5 Bank conflicts
------------------

Within a group, a traced slot whose bank equals the bank of an earlier traced
slot of the same group is conflicted. A conflicted slot does not read or
update the table. Two slots with one PC in a group are always in conflict, so
the later one is conflicted.

4.6 Lookup
----------

A non-conflicted traced operation reads entry E at its bank and row, as every
earlier group left it. The entry is a tag hit when it is valid and its tag
equals the operation's tag. With ``d = A[39:0] - E.addr`` (modulo 2^40), the
operation is predicted when it is a tag hit, region-matched, its region equals
``E.region`` and ``d`` equals the stride sign-extended to 40 bits. The
predicted address is ``P = {S[E.region], E.addr + sext(E.stride)}``, where
``S`` is the operation's region snapshot.

4.7 Update
----------

Every non-conflicted traced operation writes its entry back, in its group, as
listed below. The operation's region ``r`` is the one given by section 4.4.

========================== ==================================================
Case                       New entry
========================== ==================================================
Not a tag hit              valid, tag, addr = A[39:0], stride 0, conf 0, region r
Predicted                  addr = A[39:0], conf = min(conf + 1, 3), region r
Tag hit, not predicted,    addr = A[39:0], stride = d[15:0] if d fits in 16
conf = 0                   bits signed else 0, conf 0, region r
Tag hit, not predicted,    addr = A[39:0], conf = conf - 1, region r
conf > 0
========================== ==================================================

The next group's lookup of the same entry sees this write, with no bubble.

5 Trace stream
==============

5.1 Group record
----------------

Each traced group that is not dropped sends one header byte and then one
record for each traced slot, in slot order. The header holds a 2-bit code per
slot, slot ``i`` in bits ``2i+1:2i``.

==== ========= ===========================================================
Code Name      Record
==== ========= ===========================================================
00   none      Slot not traced, no record
01   predicted No record, the address is the predicted address
10   delta     1 to 5 bytes, a delta from a base address
11   long      6 bytes, the 48-bit difference from the base address
==== ========= ===========================================================

A header is never 0x00. A group is at most 25 bytes.

5.2 Base address and delta records
----------------------------------

The base address ``B`` of a traced operation that is not predicted is:

* the predicted address ``P`` for a tag hit (section 4.6);
* for a conflicted operation whose bank, row and tag all equal those of the
  earlier slot of its group that reads the table on that bank (the holder),
  the holder's address;
* otherwise the previous traced address of the same kind, the address of the
  last traced load (for a load) or store (for a store) before this one in
  program order. Both are 0 after a reset and at every sync.

PCs that differ but give one bank, row and tag (aliases) count as one
entry here. A conflicted operation whose index differs from the holder's may
still touch the holder's data through another PC, as an unrolled loop over
two arrays or a read-modify-write does. It therefore has a second base, the
holder's address, which it uses in the holder form of the delta record
(below) exactly when that record is 1 or 2 bytes and shorter than the record
from ``B``. A store that shares a bank with an unrelated load thus keeps the
deltas of its own kind, and related slots keep their short deltas.

Every part of the base is known to the decoder before it reads the record:
the table, the PCs, the load or store flags and the addresses it has already
rebuilt.

With ``D = A - B`` modulo 2^48 read as a signed 48-bit value and ``s`` the
size code, the delta is ``D >>> s`` with the scaled flag 1 when ``s`` > 0 and
``D[s-1:0]`` = 0, and ``D`` with the scaled flag 0 otherwise. A delta that
fits in 36 bits signed is sent as a delta record of the fewest bytes ``n``
(1 to 5) whose ``4 + 8(n-1)`` bits hold it signed. Otherwise the long record
carries ``D`` unscaled, least significant byte first.

The holder form takes ``D = A - H`` with ``H`` the holder's address and the
same scaling, and is sent with length code 6 when the delta fits in 4 bits
signed (1 byte) or 7 when it fits in 12 bits (2 bytes). The delta record's
bytes are listed below.

====== ==============================================================
Byte   Bits
====== ==============================================================
0      7:4 delta bits 3:0, 3 scaled flag, 2:0 length code
1 - 4  delta bits 11:4, 19:12, 27:20, 35:28 as the length requires
====== ==============================================================

The length code gives the record's bytes and base as listed below.

=========== ======= ==============================
Length code Bytes   Base
=========== ======= ==============================
1 - 5       1 - 5   ``B``
6           1       ``H`` (holder form)
7           2       ``H`` (holder form)
0           none    never sent
=========== ======= ==============================

5.3 Packets
-----------

Other packets start with 0x00, which no header is. They are listed below.

========= ===== =====================================================================
Packet    Bytes Layout
========= ===== =====================================================================
sync      15    0x00 eight times, 0x80, operation number (4 bytes), context (2 bytes)
context   4     0x00, 0x01, context (2 bytes)
overflow  6     0x00, 0x02, traced operations dropped (4 bytes, saturating)
========= ===== =====================================================================

Multi-byte fields go least significant byte first. The operation number of a
sync packet is that of the first traced operation after it (section 4.1), and
its context is that group's ``cmt_ctx``.

A sync is placed before a traced group, the marked group, in these cases: the
first traced group after ENABLE rises or the enable epoch changes; the first
traced group allowed after
an overflow or a reset of ``clk_core`` or ``clk_atb`` (section 6.3); and,
with SYNC_INTERVAL = N above 0, the first traced group after N or more
traced groups since the last marked group, that group included, so a
lowered N marks the next traced group at once. A sync resets the table (all
entries invalid), the region registers and pointer, and the previous traced
load and store addresses, before the marked group uses any of them. The marked group is then
the first to see the cleared state. A sync carries the marked group's context,
so no context packet goes with it.

A context packet goes before every other traced group whose ``cmt_ctx``
differs from the context of the last sync or context packet sent.

5.4 Finding a sync
------------------

Outside sync packets the stream never holds more than six consecutive 0x00
bytes, because a header and the first byte of a delta record are never 0x00,
the last two bytes of a long record are not both 0x00, and a sync packet is
always followed by a header. Eight 0x00 bytes followed by 0x80 therefore mark
a sync, and the six bytes that follow are its operation number and context.
The testbench checks this bound on every stream it receives.

6 Packing and overflow
======================

6.1 Staging and packet buffer
-----------------------------

A group leaves group assembly as one chunk of at most 40 bytes: a sync or a
context packet if one is due, then the group record. The packer appends each
chunk to a 64-byte staging buffer, which writes whole 16-byte words into the
1 KB packet buffer (64 words), one word per ``clk_core`` cycle while the
buffer has a free word. The ATB side reads one word per two ``clk_atb``
cycles and sends its low 8 bytes, then its high 8 bytes.

A flush request writes the bytes that staging holds as one partial word, whose
last beat carries ``atb_bytes`` of its valid bytes minus one.

6.2 Overflow
------------

A chunk that does not fit in the free space of staging is an overflow. That
group and every later traced group are dropped, their traced operations are
counted in LOST_OPS and in the next overflow packet, and OVERFLOWS counts the
event. The table state is not used while groups are dropped.

6.3 Resuming
------------

Dropping ends once the packet buffer holds at most 4 words and staging holds
fewer than 16 bytes, so that the warm-up after the sync has nearly the whole
buffer. The packer then appends the overflow packet after the bytes left in
staging, with the count of traced operations dropped up to that point, and
asks the filter stage to mark the next traced group for a sync. The traced
groups between that request and the marked group are also dropped. They are
counted in LOST_OPS but in no overflow packet, and the decoder places itself
by the operation number of the sync. The marked group carries its sync in its
chunk.

After a reset of ``clk_core`` or ``clk_atb`` the core domain starts in the
dropping state and sends no overflow packet before the sync. A loop whose
warm-up after a sync needs more than the space free at a resume overflows
again after every resume, and its trace is lost until the working set
shrinks. At one group a cycle that space is staging's 64 bytes, which drain
at one word a cycle, so a warm-up averaging more than 16 bytes a group
overflows within a few groups.

6.4 Sustained rate
------------------

The ATB port drains one 8-byte beat every ``clk_atb`` cycle, which is 4 bytes
per ``clk_core`` cycle. While ``atb_ready`` is 1 in every cycle, traced groups that arrive every
``clk_core`` cycle are therefore carried without loss while their chunks
average at most 4 bytes, for example a header and three 1-byte delta records
with one slot predicted. A funnel that grants the port a share ``r`` of its
cycles carries ``4r`` bytes per cycle.
Up to 16 bytes a cycle the excess fills the packet buffer and staging
(1,088 bytes) and then overflows, and above 16 bytes a cycle staging
overflows first. For an average of ``b`` bytes a group, about
``1 - 4 / b`` of the traced operations are then lost, and more where the
warm-up after each resume costs long records. Groups that arrive less
often are carried at 4 bytes for each ``clk_core`` cycle between them.

7 Decoder
=========

The decoder takes four inputs: the byte stream, the program-order sequence
of the core's memory operations with their PC, size and load or store flag,
the filter settings in force, and the block's GEOMETRY (section 2.2). It keeps a copy of the table, the region
registers and the previous traced load and store addresses, and rebuilds every traced address
by sections 4 and 5. An overflow packet tells it how many traced operations
were dropped up to the resume, and the operation number of the following sync
gives its place in the sequence. The decoder looks ahead for the sync opening
of section 5.4 at every byte. When the eight 0x00 bytes before a 0x80 start
before the end of the group or packet being read, that group or packet was
cut, so it is discarded and decoding goes on from the sync. This is how the
decoder finds its place after a reset that it was not told of.

8 Requests that meet
====================

The outcomes where two requests meet on one address or resource are listed
below.

=========================================== =====================================================
Case                                        Outcome
=========================================== =====================================================
Two slots of a group on one bank            The later slot is conflicted (section 4.5)
One PC twice in a group                     The later slot is conflicted
Lookup of a row written by the last group   Sees that write (bypass, newest wins)
Lookup of a row written two groups before   Sees that write (second bypass level)
Sync against a pending table write          The sync wins: the entry reads invalid
Overflow against a due sync                 The group is dropped; the resume sync replaces it
Flush against a group entering the packer   Either order (section 1.2)
Packet-buffer word read and written         Never at one edge: the read side sees a word only
                                            after its write
Ring write against its domain handshake     The domains take the old or the new value, never a mix
Ring access in the first cycle after reset  Served with reset values
SNAPSHOT write while busy                   Ignored
=========================================== =====================================================
