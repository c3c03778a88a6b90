.. ============================================================================
.. specification.rst : uplink decoder partition specification
.. ============================================================================

=====================================================
Uplink decoder partition ``uplink_decoder``
=====================================================

1 Design
========

The uplink decoder partition takes four deserialized e-link lanes from the
front-end ASICs of one detector module, finds each lane's frames, decodes their
BCH codewords, stores the payloads in SECDED-protected SRAM, corrects them in
place and sends every decoded frame to the aggregator on a valid/ready link.
It is one hardened level in sky130hd, clocked at 80 MHz. All state outside the
SRAMs is triplicated and voted. Two revisions share one outline and one pin
placement: revision A (base) and revision B (frame-sequence checking).

The units are listed below, in data-flow order.

========================== ===== ==============================================
Unit                       Count Function
========================== ===== ==============================================
``uld_lane_rx``            4     Header lock, descrambler, syndromes, SECDED
                                 encoder, payload words to the frame buffer
``uld_frame_buffer``       4     SRAM pair, port control, slots, tag store
``uld_locator``            1     Simplified inversionless Berlekamp-Massey
``uld_chien``              1     Parallel Chien search
``uld_corrector``          1     Error positions to word and bit, per lane
``uld_rmw``                4     Read-modify-write of flagged words
``uld_scrubber``           4     Background SECDED scrub of the SRAM pair
``uld_readout``            1     Round-robin readout, four 64-bit beats
``uld_ahb_slave``          1     AHB-Lite slave on ``hclk``
``uld_regs``               1     Configuration, status, counters, injection
========================== ===== ==============================================

2 Frame format
==============

2.1 Lanes and bit order
-----------------------

Lane n carries ``elink_data[8n+7:8n]``, one byte per ``clk`` cycle. Bit 7 of a
lane byte is the earliest bit of the serial stream. A frame is 256 bits long
and may start at any bit position of the stream.

The fields of a frame are given in transmission order below.

=========== ====== ===================================================
Field       Bits   Content
=========== ====== ===================================================
Sync        16     ``16'hEB90``, most significant bit first
Counter     8      Frame counter, most significant bit first
Codeword    232    Scrambled BCH codeword, degree 231 first
=========== ====== ===================================================

2.2 Scrambler
-------------

The codeword is scrambled by an additive scrambler with polynomial
x^15 + x^14 + 1. Its state ``s[14:0]`` is loaded with ``15'h7FFF`` at the end
of every header. For each codeword bit, in transmission order, the key bit is
``k = s[14] ^ s[13]``, the state becomes ``{s[13:0], k}``, and the line bit is
the codeword bit XOR ``k``. Descrambling is the same operation.

2.3 BCH code
------------

The code is BCH(255,231) with t = 3 over GF(2^8), field polynomial
p(x) = x^8 + x^4 + x^3 + x^2 + 1 (``8'h1D`` reduction) and primitive element
alpha = x. The generator g(x) = m1(x) m3(x) m5(x) has degree 24. The code is
systematic and shortened to 232 bits.

Payload bit p (0 to 207) is the coefficient of x^(p+24). Parity bit j (0 to
23) is the coefficient of x^j, and the parity is the remainder of
u(x) x^24 divided by g(x). The codeword is sent from degree 231 down to
degree 0, so payload bit 207 is the first codeword bit on the line.

The syndromes S1, S3 and S5 are the received polynomial evaluated at alpha,
alpha^3 and alpha^5. S2 = S1^2, S4 = S2^2 and S6 = S3^2.

2.4 Error locator
-----------------

The locator runs three iterations of the simplified inversionless
Berlekamp-Massey algorithm for binary codes. Lambda and B hold the
coefficients of degree 0 to 3, and terms above degree 3 are dropped.

::

    Lambda = 1,  B = x,  gamma = 1,  L = 0
    for r = 0, 1, 2:
        delta      = sum over i = 0..3 of Lambda_i * S(2r+1-i)      (S(m) = 0 for m < 1)
        Lambda_new = gamma * Lambda + delta * B
        if delta != 0 and L <= r:
            B = x^2 * Lambda,  gamma = delta,  L = 2r + 1 - L
        else:
            B = x^2 * B
        Lambda = Lambda_new

A frame is correctable when L <= 3 and Lambda has exactly L roots among
alpha^-d for d = 0 to 231. A root at alpha^-d is an error in the codeword bit of
degree d. A correctable frame has L bits corrected. Otherwise the frame is
uncorrectable, nothing is corrected and its corrected-bit count is 0. A frame
whose three syndromes are zero has no error.

2.5 SECDED words
----------------

The 208 payload bits are stored as eight words of 26 data bits. Word w holds
payload bits 207-26w down to 182-26w, so word 0 is received first and word 7
holds payload bits 25 to 0. Data bit i of word w is payload bit 26(7-w)+i.

Each word is a Hsiao SECDED (32,26) codeword: bits 25 to 0 are data and bits 31
to 26 are check bits c5 to c0. Check bit c_k is the XOR of every data bit j whose
column has bit k set. The columns of data bits 0 to 19 are the twenty 6-bit
values of weight 3 in increasing order (7, 11, 13, 14, 19, 21, 22, 25, 26, 28,
35, 37, 38, 41, 42, 44, 49, 50, 52, 56). The columns of data bits 20 to 25 are
the six values of weight 5 in increasing order (31, 47, 55, 59, 61, 62). The
syndrome is the received check bits XOR the check bits computed from the
received data. A zero syndrome is no error. A syndrome of odd weight is a
single error, corrected by inverting the data bit with that column (or nothing,
for a check bit). A nonzero syndrome of even weight is a double error, and the
data is left as read.

2.6 Tag and beats
-----------------

Each decoded frame leaves as four 64-bit beats. The tag has 48 bits, laid out
as in the table below.

=========== ======= ====================================================
Tag bits    Width   Content
=========== ======= ====================================================
47:46       2       Lane
45:38       8       Frame counter as received
37:36       2       Bits corrected by the BCH decoder (0 to 3)
35          1       Uncorrectable
34:32       3       Sequence outcome in revision B (section 16.4), 0 in
                    revision A
31:0        32      Reserved, 0
=========== ======= ====================================================

The beats are given below. ``agg_last`` is high with beat 3 only.

====== ==========================================
Beat   ``agg_data[63:0]``
====== ==========================================
0      payload bits 207 to 144
1      payload bits 143 to 80
2      payload bits 79 to 16
3      payload bits 15 to 0, then tag bits 47 to 0
====== ==========================================

The payload is the stored payload after SECDED correction of every word by the
readout. A frame is uncorrectable when the BCH decoder fails (section 2.4), when
the read-modify-write engine finds a double error in a word it must correct, or
when the readout finds a double error in any word of the frame.

3 Lane receiver
===============

3.1 Header lock
---------------

Each enabled lane searches its stream for the sync pattern at every bit
offset. Where several offsets match in one cycle, the earliest bit wins. Lock
follows the states below. ``LOCK_CONFIRM`` and ``MISS_LIMIT`` are fields of
``LOCK_CFG``, and a value of 0 acts as 1.

========== =========================================================== ===============
State      Event                                                       Next
========== =========================================================== ===============
HUNT       Sync found; count = 1                                       CONFIRM, or
                                                                       LOCKED if count
                                                                       reaches
                                                                       LOCK_CONFIRM
CONFIRM    Sync at the expected position 256 bits later and a          LOCKED when
           following counter; count + 1                                count reaches
                                                                       LOCK_CONFIRM
CONFIRM    No sync at the expected position, or a counter that does    HUNT
           not follow
LOCKED     Sync at the expected position; misses = 0                   LOCKED
LOCKED     No sync at the expected position; misses + 1                HUNT when misses
                                                                       reach
                                                                       MISS_LIMIT
========== =========================================================== ===============

A counter follows when it is the counter of the header 256 bits earlier plus
one, modulo 256. The check is made on the byte after the sync, one cycle after
the sync itself. A constant payload can hold a copy of the sync that recurs in
every frame, and without this check a lane that first met such a copy would
lock on it for good. The byte after a copy of that kind never counts up. After
a failed check the search goes on from the bits after that header's sync.
Where a header position without sync ends CONFIRM or LOCKED, the search goes
on from the bit after that position's first bit, so a sync 1 to 15 bits later
is found at once. No
sync can start in the bits that the check passes over, because ``16'hEB90``
does not overlap itself at any shift of 1 to 15 bits. With ``LOCK_CONFIRM`` of
1 a lane locks on the first sync that it finds, with no counter check. In
LOCKED, revision A does not check the counter.

A frame is accepted when its header moves the lane into LOCKED or arrives in
LOCKED with a matching sync, and the frame buffer has a free slot. With no free
slot, or before the frame buffer is ready, the frame is dropped and counted in
``FRAMES_DROPPED``. A loss of lock is counted in ``SYNC_LOSSES``. Lock changes
only at header positions, so an accepted frame is always received whole unless
its lane is disabled.

3.2 Payload and syndromes
-------------------------

The receiver descrambles the codeword, accumulates S1, S3 and S5 over all 232
bits, packs the payload into the eight 26-bit words of section 2.5, encodes each
as a SECDED word and writes it to its frame buffer as soon as it is complete.
At the end of the codeword a frame with three zero syndromes is complete. Any
other frame is sent with its syndromes to the shared locator.

3.3 Disabled lanes
------------------

A lane whose ``CTRL.LANE_EN`` bit is 0 has its receiver's clocks stopped and
is not locked. A frame in progress when its lane is disabled is abandoned and
its slot is not used. Only the receiver stops. The lane's frame buffer,
read-modify-write engine and scrubber, and the shared decoder, keep their
clocks, so every frame that the lane has already accepted is still decoded,
corrected and sent in order. When the lane is enabled again, every register of
its receiver is reloaded and the lane starts in HUNT.

A frame is opened at the end of the cycle in which the receiver accepts it,
which for a header in LOCKED is the cycle of its counter byte. A lane that is
disabled in that very cycle opens no frame. The frame takes no slot, is counted
in neither ``FRAMES_RECEIVED`` nor ``FRAMES_DROPPED`` and is not delivered, and
in revision B its header is not checked, so no sequence counter counts it
either. A lane disabled one cycle later opens the frame and abandons it, and
``FRAMES_RECEIVED`` includes it (section 10.2). In the same way, a loss of lock
is counted in ``SYNC_LOSSES`` only if the lane is still enabled in the cycle of
the header position that decides it.

4 Frame buffer
==============

4.1 SRAM map
------------

Each lane owns two ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. The even
macro holds words 0, 2, 4 and 6 of every slot, and the odd macro words 1, 3, 5
and 7, at address 4 x slot + word/2. A lane has 64 slots, used in circular
order. A slot is taken when a frame is accepted, and freed when the readout has
read all its words.

After a core reset the frame buffer writes the all-zero word, a valid SECDED
codeword, into all 512 words (256 cycles), then reports ready
(``STATUS.BUFFER_READY``). The fill ends on the 259th ``clk`` edge after
``rst_n`` rises, and a header decided after the 260th edge finds the buffer
ready. A header decided earlier is dropped.

4.2 Port rules
--------------

The requesters of each port are listed below in priority order.

====== =================================================================
Port   Requesters, highest first
====== =================================================================
0 (RW) Initial fill; lane writer; read-modify-write engine; scrubber
       write-back
1 (R)  Readout; scrubber read
====== =================================================================

The lane writer never waits. A port 1 read never targets the word that port 0
writes in the same cycle: a scrubber read waits, and a scrubber write-back
waits for a readout read of the same word. A write to a word after the edge
of a scrubber's read of it, and before its write-back is granted, cancels the
write-back. A write-back that loses port 0 is dropped, and the word is read
again on the scrubber's next turn. A frame
becomes ready for readout when it is complete and its corrections are written,
and a lane's frames are read in the order they were accepted.

4.3 Tag store
-------------

Each slot has a tag entry holding the frame counter, the corrected-bit count,
the uncorrectable flag and a done flag. Each entry is a gated register of
section 8, with one clock gate per entry and copy. The gates open on a write
to the entry and whenever its copies disagree, and an entry that is not
written loads its own vote, so an upset or reset copy is rewritten on the next
edge. Both ports read the voted entries.

A frame writes its entry twice: when its slot is opened at the header, and
when it is done. A frame without errors is done at its last byte, and any
other frame when the read-modify-write engine has written its corrections,
within the bound of section 6.

5 Shared BCH decoder
====================

The locator holds one syndrome register per lane and takes lanes in
round-robin order. Each frame takes three one-cycle iterations (section 2.4).
The Chien search evaluates ``CHIEN_POSITIONS`` degrees per cycle, from degree 0
upwards, and its clocks are stopped while it is idle. Lambda has degree 3 or
less and a nonzero constant term (a product of nonzero gamma values), so a
frame has at most three roots and the search never counts a fourth. The
corrector turns each root of degree d >= 24 into payload bit p = d - 24, word
7 - p/26 and data bit p mod 26, and sends the frame's corrections to its lane.
Roots in the parity (d < 24) are counted but need no write. The shared units
accept a new frame every 8 cycles or less.

6 Read-modify-write and scrubbing
=================================

Each lane's engine takes its corrections in order, with room for two frames.
For each word with one or two flagged bits it reads the word on port 0, applies
SECDED correction, inverts the flagged bits, encodes the word and writes it
back. A word with a SECDED double error is not written, and the frame becomes
uncorrectable. Such a frame keeps the decoder's count L in tag bits 37:36, and
``BCH_CORRECTED`` adds L. The engine completes the frame's tag only after its last write
has been granted on port 0, so a frame is never offered to the readout with a
correction still on its way.

A frame's corrections reach its engine 16 to 40 cycles after its last byte,
because the shared decoder takes a frame every 8 cycles and serves the lanes
in turn. The engine needs at most 25 cycles for a frame: 7 for each of up to
three flagged words, of which two may be lost to the lane writer, and 4 for the
start and the tag. A lane's frames are at least 32 cycles apart, so the engine
has finished a frame before the corrections of the second frame after it
arrive, and it never holds a third. A frame is done at most 65 cycles after
its last byte. The engine's state register uses seven of its eight codes, and
no transition loads the eighth.

Each lane's scrubber, while ``CTRL.SCRUB_EN`` is 1 and the buffer is ready,
reads the words of both macros in turn (even macro then odd macro at each
address, addresses 0 to 255 and round again) on port 1 cycles that the readout
leaves free. A single error is corrected and written back on port 0 under the
rules of section 4.2. A double error is counted and left. It sets no frame's
uncorrectable flag and does not assert ``uncorrectable_error``, because the
word may belong to a free slot, or to a new frame whose writer has yet to
overwrite it. The readout checks every word of a frame as it sends it, and
flags the frame then. The scrubber reads at most one word every 4 cycles, so
a pass of the 512 words takes 2048 cycles while the readout and port 0 leave
it free.

7 Readout
=========

The readout takes the lanes whose oldest frame is ready in round-robin order,
starting after the lane served last. It reads the frame's four word pairs on
port 1, corrects each word, and sends the frame as four beats (section 2.6).
A beat is transferred on a rising ``clk`` edge with ``agg_valid`` and
``agg_ready`` both high. While ``agg_valid`` is high and ``agg_ready`` is low,
``agg_data``, ``agg_last`` and ``agg_valid`` hold. ``agg_valid`` may fall
between the beats of one frame, but frames are never interleaved.

The readout leaves a lane alone while it reads that lane's frame and for 6
cycles after it releases the slot. The release and the next head's ready flag
pass five registers on their way round, so the readout never acts on the
ready flag of the frame it has just released.
With four full lanes, a decoded frame leaves every 8 cycles.

With ``agg_ready`` high, the readout idle and no other lane waiting, beat 0
of the frame at the head of a lane is valid from the 11th ``clk`` edge after
the edge that writes its done flag (section 4.3). Two edges bring the ready
flag to the readout, one selects the lane, and eight take the requests of
the first two pairs through the frame buffer's port registers, the SRAM and
the capture registers into the beat register. A frame is done at most 65
cycles after its last byte (section 6), so its beat 0 is valid at most 76
cycles after that byte. The readout sends at most one frame every 7 cycles,
so after a stall a backlog of four full lanes drains by one frame every 56
cycles.

8 Redundancy
============

Every register outside the SRAMs has three copies (A, B and C) in
``uld_tmr_reg``. The voted value feeds one copy of the logic, and every loop
closes through a voter, so an upset copy is rewritten on its next clock. Each
voter flags disagreement, each unit ORs and registers its flags, and the unit's
vote-mismatch counter counts the rising edges of that flag. A disagreement that
lasts counts once.

Registers behind clock gates have one gate per copy, and a disagreement of
their copies opens all three gates, so they are rewritten on the next edge as
well. These are the tag entries (section 4.3), the frame buffers' SRAM
capture registers and the Chien search, which load their vote while their
own enable is low, and the lane receivers, whose gated registers take the
values of their clear while the lane is disabled. An upset that falls less
than the enable path's delay before an edge is rewritten one edge later
(section 16.8.1).

The core domain has one reset synchronizer per copy, and each copy's
registers have their own reset tree. Mismatch counting starts 4 cycles after the
core reset is released, so an ordinary reset leaves every counter at zero.
Each copy of a clock-domain crossing has its own synchronizer, and the copies
are voted after synchronization.

Each clock has one tree per copy, split at its pin. The pin drives one root
buffer per copy, and each copy's tree drives only that copy's registers and
clock gates. A fourth tree of each clock serves the cells that belong to no
copy, which are the SRAM clock pins and the scan lockup latches. A charge
collected in a clock buffer can then add a clock pulse to one copy only, and
the voters repair that copy on the next edge. A shared tree would let one
leaf buffer clock all three copies of a register twice in one cycle, and the
copies would agree on the wrong value.

The reset pins are split in the same way. ``rst_n`` and ``hresetn`` each
drive one buffer per copy and nothing else, placed in that copy's band
nearest the pin. The tree below each buffer serves only its copy: the reset
synchronizer and its scan bypass for ``rst_n``, and the AHB slave's registers
and synchronizers for ``hresetn``. A reset acts at once, without a clock
edge, so a transient in a buffer shared by the copies would clear all three.

The three copies of every voted flop, and of every per-copy clock gate,
synchronizer, reset-tree buffer and clock-tree cell, are placed at least 10 um
apart, following the spacing of redundant copies in the TriglaV reference
(section 2.3). Combinational logic is single, so a transient on it can be
captured by all three copies. This is a residual risk, and so are the wires
from the ``clk``, ``rst_n`` and ``hresetn`` pins to their three buffers,
together with the chip's drivers ahead of them.

9 Clocks, resets and modes
==========================

=========== ============ ============ ================================
Mode        ``clk``      ``hclk``     Case analysis
=========== ============ ============ ================================
``func``    12.5 ns      25 ns        ``scan_mode`` = 0, ``scan_en`` = 0
``shift``   50 ns        50 ns        ``scan_mode`` = 1, ``scan_en`` = 1
=========== ============ ============ ================================

``clk`` and ``hclk`` are asynchronous. ``rst_n`` resets the core domain. It is
asserted asynchronously and released through the synchronizers. ``hresetn``
resets the AHB domain and is released synchronously to ``hclk`` by the system.

Each core unit and copy takes its reset from a release register of its own,
which is placed among that unit's registers. The copy's synchronizer clears
it at once and it is set on the next edge, so every unit leaves reset on the
same edge, one cycle after the synchronizers. Only these 63 registers (21
units, three copies) see the reset nets that cross the die, and each unit's
reset tree stays local, which leaves the recovery checks most of the cycle.

While the core domain is in reset, ``agg_valid`` is low, the lanes are ignored,
and the AHB slave takes no transfer. A core reset alone leaves the AHB slave's
state untouched. The slave learns of the core's reset and of its end through a
two-stage synchronizer on ``hclk``, and the rules below are counted in its
edges.

* The slave sees a core reset on the third ``hclk`` edge after ``rst_n``
  falls. A transfer still open on that edge ends with ERROR two cycles later,
  also when it waits for the acknowledge of the transfer before it. No
  transfer waits for the core to come back. A transfer whose ERROR response
  has begun completes it.
* The core is ready on the eighth ``clk`` edge after ``rst_n`` rises: two
  edges for the reset synchronizers, one for the release registers, four
  before mismatch counting starts (section 8) and one for the ready register.
  The slave takes a transfer whose address phase it samples on the third
  ``hclk`` edge after that ``clk`` edge or later. An earlier transfer, such as
  one in the first ``hclk`` cycle after ``rst_n`` rises, ends with ERROR. At
  the nominal clocks the first transfer taken is sampled on the sixth or
  seventh ``hclk`` edge after ``rst_n`` rises.

While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` is OKAY.
An AHB reset alone leaves decoding, configuration and counters running. The
slave accepts a transfer in the first cycle after ``hresetn`` rises.

The address, write flag and write data that cross to the core have no reset,
and they change only while the handshake is idle. An AHB reset therefore
cannot change a request that is still passing the core's synchronizers, and
such a request is carried out whole or not at all. A new transfer waits until
the earlier handshake is idle, which takes at least two ``hclk`` cycles after
the reset. This holds for an ``hresetn`` pulse of at least one ``hclk`` cycle,
because the core's answer to a request that was cut short is over 37.5 ns
after the reset falls, and the slave samples the acknowledge again 50 ns
after it. The copies of these registers may differ from power-up until first
loaded, so their mismatch flags count only from then on.

In shift mode every clock gate is forced on through its test enable, the reset
synchronizers are bypassed, ``scan_en`` holds every unit out of reset while the
release registers shift, and eight chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``.

10 Registers
============

10.1 Access
-----------

Registers are 32 bits wide and are accessed by 32-bit transfers
(``hsize`` = 2) at word-aligned addresses. Another size, an unaligned address or
an address outside the map ends with an ERROR response and has no effect, and
so does a transfer that meets the core domain in reset (section 9).
Writes to read-only bits are ignored. A transfer completes after wait states
while it crosses to the core domain.

10.2 Map
--------

The register map is given below. Counters are 16 bits wide, read in bits 15
to 0, and stop at ``16'hFFFF``. Revision B adds the field and the counters
marked for it, and revision B1 adds ``REVISION``. In revision A, bits 15 to
12 of ``LOCK_CFG`` read 0 and the addresses from ``0x300`` are outside the
map. In revisions A and B, ``0x01C`` is outside the map. Every address not
listed, such as ``0x21C + 32n`` and ``0x30C + 16n``, is outside the map
(section 10.1).

================ ========================= ====== =====================================================
Address          Name                      Access Fields
================ ========================= ====== =====================================================
``0x000``        ``ID``                    RO     ``32'h554C_4441``
``0x004``        ``CTRL``                  RW     [3:0] LANE_EN (reset ``4'hF``), [4] SCRUB_EN (reset 1)
``0x008``        ``LOCK_CFG``              RW     [3:0] LOCK_CONFIRM (reset 2), [11:8] MISS_LIMIT (reset 3),
                                                  [15:12] SEQ_MISS_LIMIT (reset 0, revision B)
``0x00C``        ``STATUS``                RO/W1C [3:0] LANE_LOCKED, [7:4] BUFFER_READY,
                                                  [8] UNCORRECTABLE (write 1 to clear)
``0x010``        ``COUNTER_CLEAR``         WO     [0] clear the mismatch counters, [1] clear the lane
                                                  counters and the sequence counters; reads 0
``0x014``        ``INJECT_RESET``          RW     [4:0] UNIT, [6:5] COPY, [31] FIRE (reads 0)
``0x018``        ``INJECT_SRAM``           RW     [1:0] LANE, [6:2] BIT0, [11:7] BIT1, [12] TWO_BITS,
                                                  [31] ARM
``0x01C``        ``REVISION``              RO     [7:4] BASE, [3:0] METAL (revision B1, section 16.10)
``0x100 + 4u``   ``MISMATCH[u]``           RO     Vote-mismatch count of unit u, u = 0 to 21
``0x200 + 32n``  ``FRAMES_RECEIVED[n]``    RO     Frames of lane n accepted
``0x204 + 32n``  ``FRAMES_DROPPED[n]``     RO     Frames of lane n dropped for want of a slot
``0x208 + 32n``  ``SYNC_LOSSES[n]``        RO     Losses of lock of lane n
``0x20C + 32n``  ``BCH_CORRECTED[n]``      RO     Bits corrected by the BCH decoder in lane n
``0x210 + 32n``  ``BCH_FAILED[n]``         RO     Frames of lane n that the BCH decoder could not
                                                  correct
``0x214 + 32n``  ``SECDED_SINGLE[n]``      RO     Single errors corrected in lane n's SRAMs (engine,
                                                  scrubber and readout)
``0x218 + 32n``  ``SECDED_DOUBLE[n]``      RO     Double errors found in lane n's SRAMs
``0x300 + 16n``  ``SEQ_LOST[n]``           RO     Lost outcomes in lane n (revision B)
``0x304 + 16n``  ``SEQ_REPEATED[n]``       RO     Repeated outcomes in lane n (revision B)
``0x308 + 16n``  ``SEQ_OUT_OF_ORDER[n]``   RO     Out-of-order outcomes in lane n (revision B)
================ ========================= ====== =====================================================

The units are numbered as follows: 0 to 3 lane receivers, 4 to 7 frame buffers,
8 to 11 read-modify-write engines, 12 to 15 scrubbers, 16 locator, 17 Chien
search, 18 corrector, 19 readout, 20 registers, 21 AHB slave.

A counter that is cleared and incremented in the same cycle holds the
increment. ``STATUS.UNCORRECTABLE`` is set when the readout transfers beat 3 of
an uncorrectable frame, and ``uncorrectable_error`` follows it. A write of 1
to that bit in the same cycle as a new uncorrectable frame leaves it set.

The SECDED counters count finds, not upsets. A double error left in a stored
word is counted again on every scrub pass until the slot is rewritten, and a
single error that the readout corrects on its way out is counted again when
the scrubber later finds it in the freed slot. ``FRAMES_RECEIVED`` includes
frames abandoned by a lane disable, and a disable is not a loss of lock.

``INJECT_SRAM`` arms one lane at a time, and a new write replaces an earlier
arm. A write with ARM clear disarms. BIT1 equal to BIT0 inverts one bit, and
bit values 26 to 31 hit check bits.

11 Upset injection
==================

Writing ``INJECT_RESET`` with FIRE set resets copy COPY (0 = A, 1 = B,
2 = C) of unit UNIT for one cycle, through that copy's release register of
the unit (section 9), which the injection clears for one cycle.
UNIT values above 20 and COPY value 3 do nothing. The voters repair the copy on
the next clock, and the unit's mismatch counter counts one if the reset
changes a register of that copy. After a core reset and before any frame, the
read-modify-write engines, the locator, the Chien search, the corrector and
the readout hold only reset values, and so does a scrubber that ``SCRUB_EN``
stopped at word 0. An injection there changes nothing and counts nothing.

Writing ``INJECT_SRAM`` with ARM set inverts bit BIT0, and BIT1 as well when
TWO_BITS is set, of the next payload word that lane LANE's writer stores. ARM
reads 1 until that write is done.

12 Performance
==============

Each lane delivers a frame every 32 cycles. With four full lanes the shared
units see a frame every 8 cycles on average and four at once at worst, and a
decoded frame leaves every 8 cycles. The testbench measures this as the
streaming cycles over the frames delivered.

13 Size
=======

The planned size was 36,000 cells. The trial synthesis of the full design
(run place-06, commit ``18c01d6``) counts 71,840 cells and 22,635 flip-flops,
so the planned size is corrected here to about 72,000 synthesized cells. Nothing
was added or removed to move the count. The cells are listed by unit below.

=============================== ======= ========== ==============
Unit                            Cells   Flip-flops Area (um2)
=============================== ======= ========== ==============
Lane receivers (4)              7,161   1,956      85,661
Frame buffers with tag stores   32,324  12,540     474,530
Read-modify-write engines (4)   6,569   1,536      75,416
Scrubbers (4)                   1,824   168        15,994
Locator                         3,445   714        36,853
Chien search                    3,153   384        29,750
Corrector                       536     120        5,903
Readout                         5,648   1,923      76,999
Registers                       10,352  3,066      124,750
AHB slave                       493     159        6,322
Core resets and top level       335     69         3,030
Total standard cells            71,840  22,635     935,208
=============================== ======= ========== ==============

The estimate of about 6.5 cells a state bit holds. The difference comes from
state bits that the function needs and the first estimate left out: the tag
stores with their done flags and two voted read ports (3,135 flip-flops a
lane), the readout's arrival registers for four lanes, and fifty 16-bit
counters.

The Chien search positions per cycle were set from the same synthesis. The
totals were 72,261 cells at 34, 72,489 at 40, 73,361 at 48 and 74,016 at 64,
so ``CHIEN_POSITIONS`` is 34, which takes 7 cycles of the 8-cycle frame budget.

14 Floorplan
============

14.1 Outline
------------

Utilization counts standard cells, taps and macros over the core area. Flip-
flops are counted at the area of their scan replacements. With cell area A,
macro area M and tap share t (one 0.46 um tap every 28 um of row, 1.64%), the
core area for a utilization u is (A + M (1 - t)) / (u - t). For run place-06,
A = 1,076,888 um2 and M = 1,525,700 um2 give a core of 6.23 mm2 at 43%.

The die is a 4:1 strip with 10 um between die and core. The resulting
figures are given below.

================== =================================
Item               Value (run place-06)
================== =================================
Die                5043.44 x 1260.32 um (ratio 4.002)
Core               (10.12, 13.6) to (5033.32, 1253.92)
Rows               456
Utilization        42.98% floorplan, 45.46% placed
================== =================================

The RTL is frozen at commit ``18c01d6``, and the outline above is frozen
with it in the floorplan settings. Revision B reuses it. A later change to
the RTL needs a reason from a report, a review or a failing test. The changes
made since the freeze, and their reasons, are listed below.

=========================================== ===================================
Change                                      Reason
=========================================== ===================================
Header lock checks the counter (3.1)        Second review, finding S2
AHB crossing registers without reset (9)    Second review, finding S3
Unit reset release registers (9)            Recovery checks in run route-06
Unit resets held by ``scan_en`` in shift    ``rst_n`` bound in run route-08
Gated registers repaired on the next edge   Failing testbench cases of
(4.3, 8)                                    ``inject_reset``, run repair-01
=========================================== ===================================

With the first four, synthesis counted 72,802 cells, 22,833 flip-flops and
945,468 um2 of standard cells (run route-08), and the frozen outline gave
43.16% utilization at the floorplan. With all five it counts 80,005 cells,
22,749 flip-flops and 1,006,743 um2 (run repair-01), at 44.14%. The
floorplan check holds revision A to the required 43% with 0.5% either side,
so revision A misses it. The die area is held by the limits, and 43% in this
outline needs about 31,600 um2 (2.8%) less standard-cell footprint;
synthesis for area gave 0.41% less (run area-01, not laid out). The miss
stands in ``signoff/pending`` as ``base_utilization``, which the check reads:
it reports a listed miss and fails on a miss without that row, or on the row
once the target is met.

14.2 Macros
-----------

The eight SRAMs stand unrotated in one row across the middle of the strip, in
lane order from west to east (even macro, then odd macro). The spare width is
shared equally, which gives channels of about 131.7 um. The row's lower edge is at
y = 445.725 um, so the top edge lies 1.425 um above a 6.9 um routing grid line.
Port 0, the port 1 address bits 7 to 4 and the supplies' south rings face
south, and port 1's data and clock face north. Each macro has a 10 um halo at
its sides and 20 um at north and south, and the channels carry soft placement
blockages.

14.3 Copy bands
---------------

The rows are grouped in periods of 30 (81.6 um): six rows for copy A, four
free, six for B, four free, six for C and four free. Every flip-flop of a copy,
and every per-copy clock gate, synchronizer and reset-tree cell, is fenced
into that copy's bands. The free rows are 10.88 um high, so any two copies of
a flop are at least that far apart. The free rows and the bands hold voters and
logic.

14.4 Pins
---------

The pins are placed by interface, as given below.

============ ===================================================== =======
Edge         Pins                                                  Layer
============ ===================================================== =======
South        ``elink_data``, each lane under its SRAM pair;        met2
             ``clk`` and ``rst_n`` at the centre
North        ``agg_data``, ``agg_valid``, ``agg_last``,            met2
             ``agg_ready`` at the centre, 10 um pitch
West         AHB-Lite and ``uncorrectable_error``                  met3
East         ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out`` met3
============ ===================================================== =======

14.5 Power grid
---------------

The grid uses met1 rails (0.48 um) and met4 vertical straps (1.6 um wide,
27.14 um pitch), which are the ``VDD`` and ``VSS`` pins. The SRAM rings are
joined to the straps in the channels by met3 bars. Nothing is drawn on met5,
which belongs to the chip. Signals route on met1 to met4.

15 Clocking
===========

``clk`` enters at the south centre and ``hclk`` on the west edge. Each clock
splits at its pin into one tree per copy and a fourth tree for the SRAM clock
pins and the lockup latches (section 8). Each copy's root buffer and tree
buffers stand in that copy's bands. The clock gates of the lane receivers, the
Chien search, the frame buffers' capture registers and the tag entries are per
copy and stand in their copies' bands too. The four trees of ``clk`` are
balanced to one another, and the SRAM clock pins with the registers. Crossings between
``clk`` and ``hclk`` are bounded by ``set_max_delay`` of 12.5 ns with hold
false paths, and ``rst_n`` is bounded the same way into the reset
synchronizers. In shift mode both clocks run at 50 ns, and the chains change
clock only through a lockup latch.

Every voted path runs from one copy's registers to another's, and the two
trees share no cell, so sign-off's 5% derate on each side of about 6.3 ns of
insertion at ss_100C_1v60 is never given back as common path pessimism. From
the clock tree on, setup is therefore repaired with 0.35 ns in hand, and hold
repair may not take that margin. The flow's own extraction read 0.12 ns less
setup slack than sign-off in run signoff-03, so the margin is meant to leave
at least 0.25 ns at sign-off. The routed layout gets one more round of setup
and slew repair on its extracted wires, as an ECO that moves no cell, and
hold is left as routed (integration datasheet, section 12.1).

16 Revision B
=============

Revision B adds frame-sequence checking. Its RTL and testbench are revision
A's with one patch applied, and it is laid out in revision A's outline, SRAM
places, pins and power grid. Every rule of revision A holds unless this
section changes it.

16.1 Sequence check
-------------------

Each lane keeps an expected counter E and a last counter L, both 8 bits wide.
Both are loaded by every header that moves the lane into LOCKED (E = C + 1 and
L = C for that header's counter C), and that header is not checked.

Every later header that arrives in LOCKED with a matching sync is checked,
whether its frame is accepted, dropped or refused (section 16.3). The check is
made on the counter byte, one cycle after the sync, and in LOCKED a frame is
accepted only after its header has been checked. A frame dropped for want of a
slot moves E on like any other, so it is never reported as lost. It is counted
in ``FRAMES_DROPPED`` as before. With d = (C - E) modulo 256, each checked
header takes the first outcome in the table below that fits, and L then takes
C.

===== ======================== ============ ========
Order Condition                Outcome      Next E
===== ======================== ============ ========
1     C = E                    In sequence  C + 1
2     C = L + 1                In sequence  C + 1
3     C = L                    Repeated     E + 1
4     d from 1 to 127          Lost         E + 1
5     d from 128 to 255        Out of order E + 1
===== ======================== ============ ========

E and L change only at checked headers and at the header that enters LOCKED.
They are 0 after a core reset and after the lane is enabled, and every lock
loads them again before they are used.

Rule 2 lets the lane follow a sequence that has moved on, one frame after the
jump. The counter lies outside the BCH codeword, so a bit error can change it.
A frame with one wrong counter is flagged by itself, and the frames after it
are in sequence. For example, counters 8, 9, 11, 12 and 13 flag only frame 11
as lost, and counters 8, 9, 14, 11 and 12 flag only frame 14. A lost outcome
counts one in ``SEQ_LOST``, whatever d is.

Rule 3 takes a repeated counter for a corrupted counter of the expected frame
and moves E on. A true duplicate that takes the place of a frame therefore
hides the loss of that frame. Counters 8, 9, 9, 11 and 12 flag only the second
9, as repeated, and frame 10 is never reported. This is a known limit of
revision B.

16.2 Header positions without sync
----------------------------------

A header position in LOCKED whose sync does not match, and which the lane
tolerates under ``MISS_LIMIT`` (section 3.1), is not checked. Its frame is not
accepted, as in revision A, and E, L, the run of misses (section 16.3) and the
sequence counters keep their values. The counter byte at such a position is
never used.

At the next checked header, m is the number of these positions since the last
checked header or the entry into LOCKED. It equals the miss count of section
3.1 just before that header clears it. A lost outcome with d = m is what those
positions leave behind, so it is flagged and counted in ``SEQ_LOST`` but does
not change the run. Every other outcome acts as in sections 16.1 and 16.3.

For example, with ``MISS_LIMIT`` 3 and ``SEQ_MISS_LIMIT`` 1, a lane locked with
E = 10 meets header 10 with a sync bit error. Frame 10 is not accepted, frame
11 is flagged as lost (d = m = 1), the lane stays locked, and frame 12 is in
sequence by rule 2.

16.3 Run of misses
------------------

The outcomes other than in sequence are misses. Each lane counts its
consecutive misses in a 4-bit run count R, which changes as given below.

=============================================== ========================
Event                                           R afterwards
=============================================== ========================
Core reset, lane enabled, or entry into LOCKED  0
Checked header in sequence                      0
Lost with d = m (section 16.2)                  R
Any other miss                                  R + 1, held at 15
Header position without sync                    R
=============================================== ========================

``SEQ_MISS_LIMIT`` is ``LOCK_CFG`` bits 15 to 12 (reset 0). After a miss that
adds one to R, the lane returns to HUNT when ``SEQ_MISS_LIMIT`` is not 0 and
R >= ``SEQ_MISS_LIMIT``. With ``SEQ_MISS_LIMIT`` 0 the run is still counted,
but the lane never returns, and unlike the fields of section 3.1 a value of 0
does not act as 1. The comparison uses the limit in force at that miss, so a
limit set at or below a run already reached returns the lane at its next miss.
For example, after 20 misses with ``SEQ_MISS_LIMIT`` 0, R holds at 15, and
once the limit is set to 6 the next miss returns the lane.

The header whose miss returns the lane is refused. Its frame is not accepted,
even with a free slot, and is counted in neither ``FRAMES_RECEIVED`` nor
``FRAMES_DROPPED``. Its outcome is counted in its sequence counter, and the
return counts one in ``SYNC_LOSSES``. The search resumes from the bits after
that header's sync, as after a failed confirmation (section 3.1), and the lane
then locks again as in section 3.1, which loads E and L and clears R. The
header is refused so that the search can start at once. If its frame were
accepted, the receiver would be held for 256 bits, and with a constant payload
that holds a copy of the sync, a lane locked on the copy would resume on the
next copy, for ever. Refused, it finds the true header next.

With ``SEQ_MISS_LIMIT`` 1 every miss other than a lost outcome with d = m
returns the lane, so accepted frames then carry only codes 00 and 01.

16.4 Outcome codes
------------------

Each checked header's outcome is a 2-bit code, given below with the tag bit
that the readout sets for it.

==== ============================================ ===========
Code Outcome                                      Tag bit
==== ============================================ ===========
00   In sequence, or the header that entered      None
     LOCKED
01   Lost                                         34
10   Repeated                                     33
11   Out of order                                 32
==== ============================================ ===========

The code of an accepted frame is written into bits 13 and 12 of its slot's tag
entry (section 4.3), together with the counter, when the slot is taken. The
read-modify-write engine's completion write keeps it, as it keeps the
counter. The readout decodes it into tag bits 34 to 32, so at
most one of these bits is set, and tag bits 31 to 0 stay 0. A frame that is
dropped or refused stores no code, but its outcome is still counted.

16.5 Sequence counters
----------------------

Each lane has three sequence counters, ``SEQ_LOST[n]``, ``SEQ_REPEATED[n]``
and ``SEQ_OUT_OF_ORDER[n]`` (section 10.2). Each counts one for every checked
header of lane n with its outcome, whether the frame is accepted, dropped or
refused. They follow the rules of the lane counters. They are 0 after a core
reset, stop at ``16'hFFFF``, and are cleared together with the lane counters
by ``COUNTER_CLEAR`` bit 1. A clear and an event in the same cycle leave the
event's increment. Bit 0 does not clear them. Reads see events with the delay
of the other counters, and an AHB reset leaves them counting. Any transfer to
``0x30C + 16n`` ends with ERROR and has no effect, as for every address
outside the map.

16.6 Size
---------

The flip-flops that revision B adds are estimated below. Every one of them is
triplicated, as the existing counters are (section 8). The paths are the
``SEQ_MISS_LIMIT`` field and its copy in each receiver, the code and three
event bits from each receiver, the registers' arrival stage for those events,
and two more tag bits in each frame buffer's head register and in the
readout's arrival register.

================================================ ======== ===========
Addition                                         Bits     Flip-flops
================================================ ======== ===========
Outcome codes, 2 bits x 64 slots x 4 lanes       512      1,536
Sequence counters, 16 bits x 3 x 4 lanes         192      576
E, L and R, 20 bits x 4 lanes                    80       240
Paths and configuration                          68       204
Total                                            852      2,556
================================================ ======== ===========

Revision A's synthesis (run route-08) gives 945,468 um2 of standard cells for
22,833 flip-flops, which is 41.4 um2 a flip-flop, or about 25 um2 for the flop
and 16.4 um2 for its share of logic. At that ratio the additions take about
105,800 um2 and 8,150 cells. Revision B is then estimated at about 81,000
cells, 25,400 flip-flops (11.2% more) and 1,051,000 um2. With the new flops at
the area of their scan replacements (about 6.3 um2 more each, from run
place-06's figures in sections 13 and 14.1), the frozen core of 6.23 mm2 goes
from 43.16% to about 45.1% utilization at the floorplan. Three separate
flags per slot in place of the code would have taken 2,304 flip-flops.

Synthesis of revision B (run rev-b-01) counts 80,574 cells, 25,401
flip-flops (2,568 added) and 1,051,697 um2 of standard cells, and the
utilization script reads 45.12% at the floorplan in the frozen core. With
the slave change of section 16.7 (run rev-b-02) synthesis counts 80,688 cells
and 25,401 flip-flops, at 45.11%. With the gated registers repaired on the
next edge (section 8, run repair-01) it counts 92,199 cells and 25,317
flip-flops, at 45.97% without the spare cells. The floorplan check holds
revision B to 46.0% with the same 0.5% either side as revision A.

16.7 AHB request after shift mode
---------------------------------

Shift mode loads every register of both domains from the chains, the AHB
slave's too. A core reset alone, as section 9 allows, then leaves the slave's
registers as the chains left them. In revision A a request left high while the
slave is idle stays high: the core's request synchronizers and edge register
reset to 1, so the core never sees it rise, and the next read waits for the
acknowledge for ever. Run signoff-05 found it on revision B's routed netlist
in the gate-level ``core_reset`` run, which shifts twenty cycles and then
pulses ``rst_n`` alone. Revision A's routed netlist passed the same run in
signoff-05; what its chains left in the request was not traced. Revision A has
the same slave, so for revision A the rule stands as a limit: after shift
mode, ``hresetn`` is pulsed as well as ``rst_n``.

In revision B the slave clears its request in every idle cycle, and takes the
direct read path from idle only while the request reads low; otherwise it goes
through the request state, which raises the request a cycle later. A request
left high by shift mode is therefore low one ``hclk`` cycle later, and a core
reset alone after shift mode leaves the bus usable. In normal operation the
request is already low whenever the slave is idle, so no reachable sequence
of transfers changes.

16.8 Power recovery
-------------------

Release 1.0's revision B draws 194.98 mW on the sustained workload of section
12 at tt_025C_1v80 (run power-01). Of that, 132 mW is spent on clock edges:
57.88 mW in the clock trees, 49.62 mW in flip-flop clock pins and 24.55 mW in
the SRAM clock pins, and 40 mW is the fixed SRAM estimate of the limits. Most
of those edges change nothing. The registers' 3,690 flip-flops keep their
value on 99.9% of edges. Release 1.1 stops those edges with per-copy clock
gates. Nothing seen at the ports or the registers changes, and every rule of
sections 1 to 16.7 holds. Nothing is paced or resized.

The target is 175 mW on the same workload, with an aim of 160 mW. The gated
registers and the saving that run power-01 gives for each are listed below.
The saving is the clock tree and clock pin power of the edges on which the
registers hold.

===================================== ================================= ======== ======= ========
Registers                             Clock enable                      Flops    Gates   Saving
===================================== ================================= ======== ======= ========
Lane counters, 28                     Increment nonzero or lane clear   1,344    84      8.95 mW
Sequence counters, 12                 Event or lane clear               576      36      3.82 mW
Vote-mismatch counters, 22            Rising flag or mismatch clear     1,056    66      7.10 mW
Engine queue head, 4                  Push or pop                       432      12      2.9 mW
Engine queue tail, 4                  Push                              432      12      2.9 mW
Engine arrival lane and message, 4    Correction valid                  456      12      2.9 mW
Readout pair entries, 4               Arrival of that pair              624      12      3.99 mW
Locator holding registers, 4          Syndrome valid or taken           372      12      2.43 mW
Total                                                                   5,292    246     35.0 mW
===================================== ================================= ======== ======= ========

The engine queue's 5.81 mW is split evenly between head and tail. The new
gates are clocked on every edge. At the 16.05 uW that each tag-entry gate
costs in run power-01 they take back 3.95 mW, which leaves an estimate of
164 mW. The layout of run power-03 measured 170.75 mW: the gated groups lost
29.5 mW of clock power, and the tree that feeds the tag entries' gates came
out 2.96 mW heavier than in release 1.0.

Left out are the tag entries, which have a gate per entry already
(section 4.3), the lane receivers, which shift on every edge, and the
readout's arrival data, whose enables would come from the lanes across the
strip. The SRAM ports are left out as well, although 20.1 mW of their clock
power falls on edges without an access. A single gate on a port would hold
its enable in a latch that is not triplicated, and an upset of that latch
just after an edge can clock the macro in mid-cycle on an address that is
still settling. A port clock voted from three per-copy gates would avoid
that, and is not part of this release.

16.8.1 Gated registers
^^^^^^^^^^^^^^^^^^^^^^

A gated register (``uld_gated_tmr_reg``) is a voted register of section 8
whose three copies each have their own clock gate. The gates stand in their
copy's bands with that copy's flops, and hang on that copy's clock tree. The
three gates take one enable, which is the unit's enable, computed from voted
values, or the register's own vote mismatch. The register's input holds the
voted value whenever the unit's enable is low, as it does in release 1.0, so
a gate opened by the mismatch alone loads the vote.

An upset copy of a gated register is therefore rewritten on the next clock
edge, as in any other register: the disagreement opens all three gates for
that edge. The one exception is an upset that falls less than the enable
path's delay before an edge. The gates' latches have closed by the time the
mismatch reaches them, so the copy is rewritten one edge later, and its
disagreement lasts into a second cycle. The bound for every gated register
is therefore the edge after next. The worked cases below show it.

* ``FRAMES_RECEIVED[0]`` holds 5, and an ion sets copy B to 7 in a cycle
  without a frame. The mismatch opens the three gates, the copies load the
  saturating sum of the vote (5) and zero, and copy B reads 5 after the
  edge. The registers' flag is high for one cycle, and ``MISMATCH[20]``
  counts one, as in release 1.0.
* An injection resets copy A of the registers (section 11). Every counter
  with a nonzero count disagrees, so its gates open and copy A is rewritten
  from the vote on the next edge. Without the mismatch in the enable, copy A
  of a counter without events, such as ``SYNC_LOSSES``, would stay at zero,
  and a later injection into copy B would outvote copy C and clear it.
* An upset in the latch of one copy's gate opens it while the enable is low.
  If it comes while ``clk`` is low, the latch follows the enable again before
  the edge. If it comes while ``clk`` is high, that copy is clocked in
  mid-cycle and takes its input, which may already hold the next value. The
  copy then disagrees until the next edge, which rewrites it from the vote,
  and the unit's flag may count one.
* An upset closes one copy's gate while the enable is high. That copy keeps
  its old value for one edge, disagrees, and the mismatch opens the gates
  for the next edge, which loads the vote. The flag is high for one cycle
  and counts once.

Mismatch counting is unchanged for every upset but the late one above: a
disagreement in a gated register raises its unit's flag once and counts
once, as in an ungated one. A late upset that the next edge would have
repaired before the flag register saw it now lasts a cycle and counts one.

16.8.2 Scan, clock trees and layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In shift mode ``scan_en`` forces every new gate on through its test enable,
as for the gates of release 1.0, so every chain still reaches every flop. In
capture the gates follow their enables.

Each gated net gets a tree of its own, built before the copy roots, which
are balanced to it (section 15). A gate's enable is timed to the gate's
clock pin, which the tree reaches ahead of its registers. The engine's
arrival enable comes from the corrector across the strip, as its data does.

The gates are per-copy cells, so the separation check holds them at least
10 um from their other copies. Revision B keeps revision A's outline, pins,
pin order, SRAM places and power grid.

16.8.3 Unchanged
^^^^^^^^^^^^^^^^

The register map, reset values, tag format and counter meanings stay as in
sections 10 and 16, so the testbench runs unchanged. The frame interval stays
at 8 cycles or less, every sign-off limit holds, and setup is met at ss with the 0.35 ns uncertainty, aiming at
0.25 ns in hand.

16.9 Spare cells
----------------

The chip's base layers are taken from revision B. From then on a change to
the block must be made in the metal layers alone, so revision B carries
spare cells that such a change can be built from. Everything else of
revision B stays as released in 1.1: RTL, outline, pins and their order, SRAM
places, power grid, clock gates, register map and every limit. The spares
are placed by ``flow/spares.tcl`` right after global placement, ahead of the
scan chains, and revision A has none.

16.9.1 Size of change
^^^^^^^^^^^^^^^^^^^^^

The pool is sized for two changes. The first is the ``REVISION`` register of
revision B1 (section 16.10), built once for each copy of the response
register. Each copy needs the cells below. The decoder stands by the voters
of the address and the request, and a buffer drives its hit across to the
value gates, which stand by the response flops. The read word of an
unmapped address is 0, so only the four bits that read 1 take a gate.

======================================  ===============================================
Function                                Cells
======================================  ===============================================
Word address 7 and the request's edge   2 nor4, 1 nand4, 1 nand2, 1 nor2, and the buf_4
                                        of the second group between them
Hit to the value gates                  1 buf_4
Value into data bits 7, 5, 4 and 0      4 a21o of two groups, 2 tie cells
ERROR cleared for the hit               1 inv, 1 nor2
Slew of a base net that now reaches     1 buf_4 of a free group near its driver,
the three copies                        where the routed change needs it
======================================  ===============================================

The second is a logic repair inside one unit: a changed condition of about
ten gates and up to two new voted registers of one bit. A voted register
takes one spare flop from each copy's group of one site, a voter of three
gates (nand2, o21ai, nand2), a mismatch flag of four (nand4, nor4, inv,
nor2) and an a21o that ORs the flag into the unit's flag register, so the
repair needs about 26 gates. Two limits apply. The spare flop resets to 0,
so a register that resets to 1 takes an inverter ahead of its D and one
after its Q in each copy. The spare flops are clocked by ``clk``, so a
register of the ``hclk`` domain (the AHB slave) cannot be added in metal.

16.9.2 Groups and mix
^^^^^^^^^^^^^^^^^^^^^

Spares stand in groups, one group for each copy at each site. The group of
copy A lies on the third row of an A band, and those of B and C on the
third rows of the B and C bands of the same period, so logic built from one
copy's group stays with that copy, and a voted flop built from one site's
three spare flops keeps its copies a free strip (10.88 um) apart. Spare
flops stand at one site in three (section 16.9.4). The cells of a group
are placed side by side, fixed, and are given below.

===========================  =====  =========  ==============================================
Cell                         Count  Area um2   Use
===========================  =====  =========  ==============================================
``nand2_2``                  1      6.26       logic, voters
``nor2_2``                   1      6.26       logic
``nand4_1``                  1      6.26       decoders
``nor4_1``                   1      6.26       decoders
``a21o_2``                   2      17.52      AND-OR into an existing path
``o21ai_2``                  1      8.76       logic, voters
``mux2_2``                   1      11.26      selection
``inv_2``                    1      3.75       inversion
``buf_4``                    1      7.51       driving a long or heavy net
``sdfrtp_2``                 1      32.53      register with reset and scan, one site in three
``conb_1``                   2      7.51       constants: one holds the spare inputs, one free
Total                        13     113.86     81.33 and 12 cells without the flop
===========================  =====  =========  ==============================================

A tie cell keeps one free site on each side, and neither tie cell stands at
an end of a group, because ``conb_1`` beside some cells breaks the kit's
npc.2 rule.

16.9.3 Places and count
^^^^^^^^^^^^^^^^^^^^^^^

Sites stand on a grid of 20 columns, 251 um apart, in every full band period
(81.6 um). In the periods that the SRAM row takes, a further site stands in
each channel between SRAMs and in each end strip beside the row. A site is
left out where any of its groups would meet an SRAM or its halo, and where
a copy has fewer than 20 registers placed within 126 um across and one
period up or down. Spares in the empty corners of the strip would serve no
change, and they stretched every copy's clock tree to them (run spares-02).
The table below gives the pool of revision B's layout (run repair-01).

=========================================  ============================
Item                                       Value
=========================================  ============================
Sites                                      127 (112 left out on SRAMs, 115 empty)
Groups                                     381
Cells                                      4,701 (129 flip-flops)
Area                                       35,182 um2
Utilization at the floorplan, spares out   45.97%
Utilization at the floorplan, spares in    46.54%
=========================================  ============================

Measured along the axes, half the registers have a group of their copy
within 71 um, 95% within 130 um and 99% within 197 um (run spares-05). The
146 registers farther than 250 um stand mostly in the AHB slave along the
west edge, up to 1.1 mm from a group. A spare flop of the same copy lies
within 156 um of half the registers, 363 um of 95% and 454 um of 99% (run
metal-02, on the layout before run repair-01). A change of the size of the ``REVISION`` register takes five
groups of each copy (section 16.10.2).

16.9.4 Connections
^^^^^^^^^^^^^^^^^^

Every spare input is tied. The first tie cell of a group drives LO onto every
logic input and the flop's D. Logic outputs are left open. The second tie
cell is free for constants of a metal revision, and a constant is changed
by moving its input from one output of that cell to the other.

A spare flop is clocked from ``clk`` and takes the reset net of the nearest
register of its copy that is clocked from ``clk`` and is no synchronizer
stage, so the tree builder takes it as a sink of that copy's clock tree
(section 15) and it leaves reset at 0. Its scan enable is ``scan_en``, and
the chain stitching puts it into a chain of its copy by location, so the
eight chains hold 25,446 flops (run signoff-11). Each clocked spare flop
costs clock power on every edge: with a flop at each of the 125 sites
revision B drew 175.32 mW, over its goal of 175 mW (run signoff-10), so
flops stand at one site in three, 43 a copy in run repair-01. Once used, only its D is moved
onto the new logic in metal. It stays on its trees and in its chain, so the
clock tree, the reset trees and the chains do not change.

16.9.5 Checks
^^^^^^^^^^^^^

The spares carry the copy letter in their names
(``spares.sNN.copy_X.CELL_K``), so the floorplan, separation, utilization
and scan checks count them with their copy. The floorplan check also holds
every site to a full group for each copy, fixed on its band row, with its
inputs tied and its flop clocked, reset and enabled for scan. The
separation check holds each site's three groups as triples, and the scan
check shifts through the spare flops. The sign-off command needs no entry
for the spares: its structure, equivalence and rtl checks passed with them
in (run signoff-10), so revision B's sign-off configuration lists none.

16.10 Revision B1
-----------------

Revision B1 is a metal revision of revision B. It adds the read-only
``REVISION`` register, so that software can tell the revisions apart. The
change is made by the metal-only stage on revision B's routed database,
rather than in the base layers, so that the stage is proven on a change
that ships before the base layers are handed over. B1 is the revision for
the chip.

16.10.1 REVISION register
^^^^^^^^^^^^^^^^^^^^^^^^^

``REVISION`` stands at ``0x01C`` and is read-only. Its fields are given
below. In revisions A and B the address stays outside the map, and a read or
a write ends with an ERROR response (section 10.1).

=======  ======  ======================================  ===========
Bits     Name    Content                                 B1 value
=======  ======  ======================================  ===========
31:8     \-      Reserved, read 0                        0
7:4      BASE    Revision of the base layers, B = 0xB    ``4'hB``
3:0      METAL   Metal revision on that base             ``4'h1``
=======  ======  ======================================  ===========

A read returns ``32'h0000_00B1``. A write completes with OKAY and changes
nothing. Each bit of BASE and METAL is set by a tie cell, so a later metal
revision changes the value in metal alone.

16.10.2 Metal-only change
^^^^^^^^^^^^^^^^^^^^^^^^^

The RTL change is ``eco/revision_b1.patch``. The stage ``flow/metal_eco.tcl``
builds the same function on revision B's routed database for each copy of
the response register from that copy's spares, as section 16.9.1 gives it:
the decoder from the unused group nearest the voters and the one nearest
that group, and the value and ERROR gates from the two unused groups
nearest the copy's response flops. The voted address, request and
request-seen signals feed each copy's decoder, and the second group's
buf_4 carries its term to the first. Each bit that reads 1 takes the a21o
that adds the least wire between its data driver and its flop, and the HI
output of the free tie cell of that gate's group. Where a hold buffer drove
the flops' D, the value gate takes the buffer's input instead and the
buffer's output is left open, since the gate delays the data as much. Once
the change is routed, each base net that it extends to the three copies'
groups and whose slew the router's timer reads over the limit gets the free
buf_4 nearest its driver for its new loads, and those nets are routed
again. No cell is added, removed or moved, and only the changed nets are
routed again.

Sign-off of B1 holds ports, pins, pin order, outline, base layers and clock
tree frozen against revision B's routed layout, and proves B1's routed
netlist equal to B1's RTL.

17 Verification
===============

The testbench checks every frame that leaves against the reference model and
reads every counter back. Its runs, and the cases that each one covers, are
listed below. The sequence run belongs to revision B's testbench only.

=============== ==========================================================
Run             Cases
=============== ==========================================================
workload        Four phase-aligned full lanes with channel errors,
                including three flagged words in one macro, the frame
                interval
errors          BCH error patterns of 0 to 3 bits and more
corrections     Corrections in every word and both macros
lock            Lock, loss of lock and their settings, a constant payload
                that holds a copy of the sync in every frame, and a
                confirmation that fails on its counter alone
stalls          Aggregator stalls to a full buffer, and dropped frames
registers       Register access, sizes, errors and counters
core_reset      A core reset alone in traffic, with an access in the first
                cycle after it. Core resets in traffic swept over a write
                that waits for the acknowledge of the read before it, each
                followed by one read on a chosen ``hclk`` edge, which
                checks the edges of section 9
ahb_reset       An AHB reset alone in traffic, at swept offsets from a
                write's launch, with an access in the first cycle after it
lanes           Disabled lanes, including a lane disabled with about 20
                ready frames during a stall, and enabling again. Three
                lanes disabled by one write, swept a cycle at a time
                across the cycle in which they accept their last frame,
                while a fourth lane, one cycle behind, loses its lock.
                Each last frame is counted, and in revision B checked,
                exactly when that loss is (section 3.3)
inject_reset    Reset injection into every unit and copy, three resets of
                each disabled lane's receiver, copies A, B, C and A of lane
                0's frame buffer reset 1,000 cycles apart while the lane is
                idle after frames with corrections, and, after a core
                reset, copies A and B reset about 16 cycles apart while
                about 30 frames wait in a stall. Every frame leaves
                unchanged, and each reset counts one (section 11)
inject_sram     SRAM upsets of one and two bits, the scrubber, and a stale
                double error in a freed slot that a new frame reuses
sequence        Revision B, the cases listed below
copy_upsets     Upsets of single copies, on the RTL only (below)
=============== ==========================================================

The cases of the sequence run are given below. Unless a case sets them,
``LOCK_CONFIRM`` is 2, ``MISS_LIMIT`` 3 and ``SEQ_MISS_LIMIT`` 0. Every case
checks each frame's tag bits 34 to 32 against the reference model, and reads
the three sequence counters, ``FRAMES_RECEIVED``, ``FRAMES_DROPPED`` and
``SYNC_LOSSES`` after the traffic.

=============== ==========================================================
Case            Stimulus and expected result
=============== ==========================================================
examples        Counters 8, 9, 11, 12, 13, then 8, 9, 14, 11, 12, then 8,
                9, 9, 11, 12. Only frame 11 and only frame 14 are flagged
                lost, and only the second 9 is flagged repeated, with no
                loss for frame 10 (section 16.1).
outcomes        Lost frames with d of 1 and 127, a repeated frame, and
                out-of-order frames with d of 128 and of 255 (after a lost
                frame, where E is not L + 1), each between frames in
                sequence. Each is flagged once and counts one.
dropped         The aggregator is stalled until every slot is taken, and
                headers in sequence and lost headers arrive while frames
                are dropped. Each dropped header counts in ``FRAMES_DROPPED``,
                a dropped lost header also counts in ``SEQ_LOST``, and the
                first frame accepted after the stall is not flagged.
wrap            Counters 254, 255, 0 and 1 are in sequence, and 255
                followed by 1 is one lost frame.
limit           ``SEQ_MISS_LIMIT`` 3 with three repeated headers. The
                first two frames are accepted and flagged. The third is
                refused and counts in ``SEQ_REPEATED`` but in neither
                ``FRAMES_RECEIVED`` nor ``FRAMES_DROPPED``,
                ``SYNC_LOSSES`` counts one, and the lane locks again. With ``SEQ_MISS_LIMIT`` 0, 20 misses keep the lane
                locked.
core_reset      ``rst_n`` with ``SEQ_MISS_LIMIT`` 2, R at 1 and the
                sequence counters nonzero, and an access in the first cycle
                after it, which ends with ERROR (section 9). After the fill
                the sequence counters and ``SEQ_MISS_LIMIT`` read 0, and the
                first lock is not flagged. With ``SEQ_MISS_LIMIT`` set to 2
                again, one miss keeps the lane locked.
ahb_reset       ``hresetn`` with ``SEQ_MISS_LIMIT`` 3 and R at 2, and an
                access in the first cycle after it, which completes
                normally. The next miss returns the lane, and codes and
                counters come out as without the reset.
lane_enable     ``LANE_EN`` cleared with ``SEQ_MISS_LIMIT`` 3 and R at 2,
                and set again. The lane locks again and one miss keeps it
                locked. Frames accepted before the disable leave with
                their codes.
copy_lock       ``LOCK_CONFIRM`` 1, ``SEQ_MISS_LIMIT`` 1, and a constant
                payload with a copy of the sync 100 bits after every true
                header, met first. One frame is accepted from the copy,
                the next copy is refused as repeated and ``SYNC_LOSSES``
                counts one. The lane then locks on the true header and
                keeps it, and every later frame is in sequence.
run             A return to HUNT, then one counter error after the new
                lock with ``SEQ_MISS_LIMIT`` 2, which keeps the lane. 20
                misses with ``SEQ_MISS_LIMIT`` 0, then the limit set to 6,
                and the next miss returns the lane. A repeated header, a
                position without sync and a second repeated header with
                ``SEQ_MISS_LIMIT`` 2, which return the lane at the second.
sync_error      ``MISS_LIMIT`` 3, ``SEQ_MISS_LIMIT`` 1, E at 10, and a sync
                bit error in header 10, then in headers 20 and 21. Frames 11
                and 22 are flagged lost and count in ``SEQ_LOST``, the
                lane stays locked, and the frames after them are in
                sequence.
codes           Every outcome on frames with BCH corrections, delivered
                after a stall. Tag bits 34 to 32 decode the code, and
                tag bits 31 to 0 are 0.
clear           After misses in every lane, ``COUNTER_CLEAR`` bit 0 leaves
                the sequence counters and bit 1 clears them. Reads and
                writes of ``0x30C + 16n`` end with ERROR and change
                nothing, and ``LOCK_CFG`` bits 15 to 12 read back as
                written.
long_runs       On every lane, ``SEQ_MISS_LIMIT`` 4 with four repeated
                headers in a row, then ``SEQ_MISS_LIMIT`` 5 with five
                lost and out-of-order headers in a row, none of them a
                repeat. The last header of each run is refused and counts
                in its sequence counter and ``SYNC_LOSSES``, and the lane
                locks again on the two headers after it.
=============== ==========================================================

The copy_upsets run sets or clears one bit of one copy of a register by a
force on that copy's name. A netlist holds no such names, so the run is built
on the RTL alone, with the define ``ULD_COPY_UPSETS``, and is not among the
runs that sign-off takes for the bench, gate-level simulation, coverage and
mutants. Sign-off's design check also fails a testbench that reaches inside
the design. ``make copy-upsets`` runs it for revision A, and
``make rev-b-copy-upsets`` and ``make rev-b1-copy-upsets`` for B and B1.
Each upset is forced just after a ``clk`` edge and released before
the next, and the copy keeps its value until the next edge loads it again. The
cases are listed below.

==================== =====================================================
Case                 Stimulus and expected result
==================== =====================================================
counter upsets       Bit 9 set and bit 0 cleared in each copy of
                     ``FRAMES_RECEIVED[0]`` and, in revision B, of
                     ``SEQ_LOST[0]``, both gated registers there (section
                     16.8.1), each holding an odd count below 512. The
                     counter reads as before after every upset, and
                     ``MISMATCH[20]`` counts one for each.
request synchronizer The first stage of copy A of the registers' request
                     synchronizer cleared for one clock, in each of the two
                     cycles after the acknowledge of a FIRE write to
                     ``INJECT_RESET`` rises. Each write is carried out once,
                     and the unit's mismatch counter counts one for it.
reset synchronizer   The first stage of copy A of the core's reset
                     synchronizer set for the clock in which ``rst_n``
                     rises, at a phase where the third ``hclk`` edges after
                     the seventh and the eighth ``clk`` edge differ. The
                     core is still ready on the eighth ``clk`` edge
                     (section 9), so a read sampled on the first of them
                     ends with ERROR.
==================== =====================================================

Four branches of the RTL cannot be reached and are left out of the coverage
count, each with its reason in the sign-off configuration:

* the two branches of the read-modify-write engine's queue that take a frame
  while two wait (section 6),
* the engine's unused state code (section 6),
* a root count above three in the Chien search (section 5).
