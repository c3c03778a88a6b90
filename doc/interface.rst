.. ============================================================================
.. interface.rst : ports, link, bus and registers of uplink_decoder
.. ============================================================================

=========================================
Interface of ``uplink_decoder``
=========================================

1 Design
========

The partition takes four e-link lanes on its south edge and sends decoded
frames to the aggregator on its north edge. The slow-control processor
configures and observes it through an AHB-Lite slave on the west edge, where
the uncorrectable-error flag also leaves, and the scan ports sit on the east
edge. The frame format, the decoding and the register map are defined in the
specification.

2 Ports
=======

The ports are listed below. The external delay is the part of the clock period
taken outside the block in mode ``func``, counted from the mean clock arrival
at the block's registers. An input arrives at most that long after the clock
edge, and an output must be valid that long before the next edge. Every input is driven by a
``sky130_fd_sc_hd__buf_2`` and every output drives 20 fF. In mode ``shift``
every port other than the clocks has 20% of the period outside the block. The
last column gives an output's value, or an input's use, while the port's own
domain is in reset.

=======================  ====  =====  ===========  ================  ==================
Port                     Dir   Width  Clock        External delay    In reset
=======================  ====  =====  ===========  ================  ==================
``clk``                  in    1      (clock)      \-                \-
``rst_n``                in    1      async        \-                \-
``elink_data``           in    32     ``clk``      input 4.4 ns      ignored
``agg_data``             out   64     ``clk``      output 5.6 ns     0
``agg_valid``            out   1      ``clk``      output 5.6 ns     0
``agg_last``             out   1      ``clk``      output 5.6 ns     0
``agg_ready``            in    1      ``clk``      input 5.6 ns      ignored
``uncorrectable_error``  out   1      ``clk``      output 6.8 ns     0
``hclk``                 in    1      (clock)      \-                \-
``hresetn``              in    1      ``hclk``     input 12.5 ns     \-
``hsel``                 in    1      ``hclk``     input 12.5 ns     ignored
``haddr``                in    12     ``hclk``     input 12.5 ns     ignored
``htrans``               in    2      ``hclk``     input 12.5 ns     ignored
``hwrite``               in    1      ``hclk``     input 12.5 ns     ignored
``hsize``                in    3      ``hclk``     input 12.5 ns     ignored
``hwdata``               in    32     ``hclk``     input 12.5 ns     ignored
``hready``               in    1      ``hclk``     input 12.5 ns     ignored
``hrdata``               out   32     ``hclk``     output 12.5 ns    0
``hreadyout``            out   1      ``hclk``     output 12.5 ns    1
``hresp``                out   1      ``hclk``     output 12.5 ns    0 (OKAY)
``scan_mode``            in    1      static       \-                \-
``scan_en``              in    1      (shift)      \-                \-
``scan_in``              in    8      (shift)      \-                \-
``scan_out``             out   8      (shift)      \-                last flop of chain
=======================  ====  =====  ===========  ================  ==================

Lane n is ``elink_data[8n+7:8n]``. Every output is driven from a register, so no
output depends combinationally on an input. ``rst_n`` is asserted
asynchronously and released through the core's reset synchronizers.
``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires.
The clock periods and the case analysis of each mode are given in the
specification, section 9. In mode ``func``, ``scan_mode`` and ``scan_en`` are
held at 0 and ``scan_out`` carries no function.

3 Aggregator link
=================

3.1 Transfers
-------------

A beat is transferred on a rising edge of ``clk`` at which ``agg_valid`` and
``agg_ready`` are both high. A frame is four beats, laid out as in the
specification (section 2.6), with ``agg_last`` high on beat 3 only. Once
``agg_valid`` is high it stays high, with ``agg_data`` and ``agg_last``
unchanged, until the beat is transferred. ``agg_valid`` may fall between the
beats of one frame while the next word pair is read, so the receiver must not
expect the four beats on consecutive cycles. Frames are never interleaved.

``agg_ready`` may change in any cycle and has no minimum high or low time. It
only enables registers, so a low ``agg_ready`` stops the link without loss for
as long as it lasts. While it is low, each lane keeps accepting frames until
all its slots are taken, and drops the frames that follow.

3.2 Frame order
---------------

The frames of one lane leave in the order their headers were accepted. The
order between lanes is free. The readout serves the lanes whose oldest frame is
ready in round-robin order, but when a frame becomes ready depends on its
corrections, so frames of different lanes that arrive close together may leave
in either order. A testbench should compare each lane's frames in order and
compare the lanes independently. The throughput is given in the specification,
section 12.

``uncorrectable_error`` is ``STATUS.UNCORRECTABLE``. It rises on the second
rising edge of ``clk`` after the edge that transfers beat 3 of an
uncorrectable frame, and stays high until it is cleared (section 5.2).

4 AHB-Lite slave
================

4.1 Transfers
-------------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are high
on a rising edge of ``hclk``, so NONSEQ and SEQ transfers are treated alike and
IDLE and BUSY are ignored. Write data is taken from ``hwdata`` in the first
data-phase cycle. Every accepted transfer that passes the checks of section 4.2
crosses to the core domain, is carried out there, and completes with
``hreadyout`` high after wait states. A write has taken effect in the core
domain before its transfer completes, and a read returns the value at the time
it was carried out. ``hrdata`` is valid in the cycle in which a read completes
and is not defined at other times. ``hreadyout`` and
``hresp`` are high and OKAY between transfers, so a pipelined address phase is
accepted in the last cycle of the previous data phase.

The wait states at the clocks of mode ``func`` are given below. The count
depends on the phase between ``clk`` and ``hclk``, and a master must accept any
number.

=========================================  ==========================
Transfer                                   Wait states
=========================================  ==========================
Read of a mapped register                  3 or 4
Write to a mapped register                 4 or 5
Read outside the map                       3 or 4, then ERROR
Write outside the map                      4 or 5, then ERROR
Read or write sampled less than three      up to 7
hclk edges after the previous transfer
completes
Size other than 32 bits, or unaligned      0, then ERROR
Any transfer while the core is in reset    0 to 4, then ERROR
=========================================  ==========================

4.2 ERROR responses
-------------------

An ERROR response takes the usual two cycles, first ``hresp`` high with
``hreadyout`` low, then both high. A transfer that ends with ERROR has no
effect. The causes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cause
     - Checked
   * - ``hsize`` other than 2
     - In the address phase, without wait states
   * - ``haddr[1:0]`` not 0
     - In the address phase, without wait states
   * - Address outside the map of the
       specification, section 10.2
     - In the core domain, after the crossing
   * - Core domain in reset or just released
     - On the AHB side (section 7)

A write to a read-only register or to a read-only field inside the map ends
with OKAY and is ignored.

5 Registers
===========

5.1 Map and reset values
------------------------

The addresses, fields, access types and reset values are those of the
specification, section 10.2. Bits outside the listed fields read 0 and ignore
writes. A core reset returns every register to its reset value and every
counter to 0, whatever the AHB side does. An AHB reset alone changes no
register.

5.2 Field behaviour
-------------------

The behaviour that the map does not give is listed below.

======================  ========================================================
Register                Behaviour
======================  ========================================================
``CTRL``                A LANE_EN bit that falls stops the lane's receiver and
                        abandons its frame in progress (section 6.3). One that
                        rises restarts the lane in HUNT. SCRUB_EN stops and
                        resumes the scrubber at the word where it stopped.
``LOCK_CFG``            A new value is used at each lane's next header position.
                        A count already reached is compared with the new limit,
                        so a lowered LOCK_CONFIRM or MISS_LIMIT acts at the next
                        header. In revision B, a SEQ_MISS_LIMIT set at or below
                        the run of misses already reached acts at the next
                        miss (specification, section 16.3).
``STATUS``              LANE_LOCKED and BUFFER_READY follow the lanes a few core
                        cycles late. Writing 1 to bit 8 clears UNCORRECTABLE and
                        writing 0 leaves it. Other bits ignore writes.
``COUNTER_CLEAR``       Each bit written 1 clears its group of counters once.
                        Both bits may be set in one write.
``INJECT_RESET``        UNIT and COPY read back as written. FIRE reads 0.
``INJECT_SRAM``         LANE, BIT0, BIT1 and TWO_BITS read back as written. ARM
                        reads 1 while the written lane is armed. Only one lane
                        is armed at a time, so a new write replaces the lane
                        armed before, which is then never injected. BIT0 and
                        BIT1 count over the 32-bit stored word, so values 26 to
                        31 hit check bits. TWO_BITS with BIT1 equal to BIT0
                        inverts one bit.
``MISMATCH[u]``         Counts the rising edges of unit u's vote-mismatch flag.
                        A disagreement that lasts counts once.
``REVISION``            Revision B1 only, at ``0x01C``. Reads ``32'h0000_00B1``:
                        BASE (bits 7:4) is ``4'hB`` and METAL (bits 3:0) is
                        ``4'h1``, and bits 31:8 read 0. A write ends with OKAY
                        and is ignored. In revisions A and B, ``0x01C`` is
                        outside the map, so a read or a write ends with ERROR.
                        Software tells the revisions apart by this read
                        (specification, section 16.10.1).
======================  ========================================================

5.3 Counters
------------

Each counter adds the number of events found in a cycle, which can be more than
one for the SECDED counters, and stops at ``16'hFFFF``. Events reach the
counters through register stages, so a counter read includes every event that
happened at least 4 core cycles before the read was carried out, and may or
may not include later ones. A testbench should read counters after the traffic
has stopped, or allow for that window.

The events counted are listed below.

=====================  ============================================================
Counter                Event
=====================  ============================================================
``FRAMES_RECEIVED``    A frame accepted into a free slot. A frame abandoned
                       later by a lane disable has been counted and never leaves.
``FRAMES_DROPPED``     A frame dropped because no slot was free, or because
                       ``STATUS.BUFFER_READY`` was not yet set.
``SYNC_LOSSES``        LOCKED to HUNT after MISS_LIMIT misses, or in revision B
                       after SEQ_MISS_LIMIT sequence misses. A lane disable is
                       not counted.
``BCH_CORRECTED``      Bits corrected by the BCH decoder, added when the frame's
                       corrections are complete.
``BCH_FAILED``         Frames that the BCH decoder could not correct. A frame
                       made uncorrectable by a SECDED double error is not
                       counted here.
``SECDED_SINGLE``      Each single error found by the engine, the scrubber or the
                       readout. The readout corrects without writing back, so
                       the scrubber may later find the same error in the freed
                       slot and count it again.
``SECDED_DOUBLE``      Each double error found by the engine, the scrubber or the
                       readout. The scrubber leaves a double error in place and
                       counts it again on every pass until the slot
                       is rewritten, so one upset can count many times while
                       traffic is low.
``SEQ_LOST``           Revision B. A header checked in LOCKED with the outcome
                       lost (specification, section 16), whether its frame is
                       accepted, dropped or refused.
``SEQ_REPEATED``       As ``SEQ_LOST``, for the outcome repeated.
``SEQ_OUT_OF_ORDER``   As ``SEQ_LOST``, for the outcome out of order.
=====================  ============================================================

6 Requests that meet
====================

6.1 Registers
-------------

The outcomes where a register access meets an event in the core domain are
given below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``COUNTER_CLEAR`` and a counter's event in the
       same cycle
     - The counter holds the event's increment
       (specification, section 10.2).
   * - Read of a counter and its event
     - Order free. The read returns the value
       before or after the event.
   * - Clear of ``STATUS.UNCORRECTABLE`` and beat 3
       of an uncorrectable frame in the same cycle
     - The flag stays set, and
       ``uncorrectable_error`` stays high.
   * - Counter at ``16'hFFFF`` and an event
     - The counter stays at ``16'hFFFF``.
   * - Write of ``INJECT_SRAM`` while another lane is
       armed
     - The earlier arm is withdrawn, and its lane
       is not injected.
   * - Write of ``CTRL`` or ``LOCK_CFG`` in traffic
     - Takes effect before the write completes,
       and acts as in section 5.2.

6.2 Frame buffer
----------------

Each lane's SRAM pair is shared by the lane writer, the read-modify-write
engine, the scrubber and the readout under the rules of the specification,
section 4.2. None of these meetings is visible at the ports, because every
frame leaves with its payload as received, corrected by the BCH decoder and by
SECDED. The outcomes are listed below for a testbench that observes the frame
buffer.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requesters
     - Outcome
   * - Writer and engine on port 0
     - The writer goes first and never waits. The
       engine works on an older slot, so the two
       never share a word.
   * - Writer or engine write and a scrubber read
       of the same word
     - The scrubber read waits. A write at any
       edge after the scrubber's read cancels its
       write-back.
   * - Scrubber write-back and a higher write on
       port 0
     - The write-back loses and is dropped, and
       the word is read again later.
   * - Readout and scrubber read on port 1
     - The readout goes first.
   * - Readout read and scrubber write-back of
       the same word
     - The write-back is held off in that cycle,
       and the word is read again later.
   * - Readout and writer or engine
     - They never meet on a word. A frame is
       offered to the readout only once all its
       words are written and its corrections have
       been granted on port 0, and a slot is
       reused only after the readout has released
       it.
   * - Two corrections in one word
     - One read-modify-write inverts both bits.
   * - Engine and a double error
     - No write. The frame leaves flagged
       uncorrectable.

6.3 Lanes
---------

Lock changes only at header positions, so loss of lock cannot happen in the
middle of a frame. An accepted frame is received whole unless its lane is
disabled. The remaining cases are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - LANE_EN cleared during a frame
     - The frame is abandoned and never leaves,
       and its slot is not used. It stays counted
       in ``FRAMES_RECEIVED``. LANE_LOCKED falls,
       and ``SYNC_LOSSES`` does not count.
   * - LANE_EN cleared with frames buffered
     - The buffered frames are still corrected
       and leave in order.
   * - Header with every slot taken
     - The frame is dropped and counted in
       ``FRAMES_DROPPED``. Buffered frames are
       not affected.
   * - Header while the readout frees a slot
     - Order free. The frame is accepted or
       dropped. A header decided (specification,
       section 3.3) after the second ``clk`` edge
       that follows the edge at which beat 3 of the
       slot's frame becomes valid can take that
       slot. One decided earlier finds it taken.
   * - Header before ``BUFFER_READY``
     - The frame is dropped and counted in
       ``FRAMES_DROPPED``.
   * - Header whose sequence miss reaches
       SEQ_MISS_LIMIT (revision B)
     - The frame is refused and counted in
       neither ``FRAMES_RECEIVED`` nor
       ``FRAMES_DROPPED``. ``SYNC_LOSSES`` counts
       one and LANE_LOCKED falls.

6.4 Upset injection in traffic
------------------------------

Injection is meant for use in traffic, and the cases are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``INJECT_RESET`` with FIRE
     - No frame is lost or changed, and no
       register changes except ``MISMATCH[UNIT]``,
       which counts one if the reset changes a
       register of that copy. After a core reset
       and before any frame, the read-modify-write
       engines, the locator, the Chien search, the
       corrector and the readout hold only reset
       values, and so does a scrubber that
       SCRUB_EN stopped at word 0. An injection
       there changes nothing and counts nothing.
   * - ``INJECT_RESET`` on a unit whose clocks are
       stopped (a disabled lane's receiver, the idle
       Chien search)
     - The disagreement opens the copies' clock
       gates, so the copy is repaired on the next
       edge, and each injection counts one.
   * - ``INJECT_SRAM`` with ARM
     - The next payload word that the lane's
       writer stores after the write completes is
       inverted. Which word of which frame is
       free. ARM reads 0 once it is done.
   * - ``INJECT_SRAM`` on a lane that stores no word
       (disabled, or not locked)
     - ARM stays 1 until the lane stores a word.
   * - ``INJECT_SRAM`` written with ARM clear
     - No lane is armed.

7 Resets
========

The outcomes of each reset, while it is asserted and when it ends, are given
below. The first cycle after a reset is the cycle that follows the rising edge
of the clock on which the reset input is first seen high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``rst_n`` low
     - ``agg_valid`` is low and the lanes are ignored.
       Every AHB transfer ends with ERROR. The AHB slave
       keeps its state.
   * - ``rst_n`` falls during a frame on the link
     - The frame ends without ``agg_last``, and every
       buffered frame is lost.
   * - ``rst_n`` falls during an AHB transfer
     - The transfer ends with OKAY if the core had
       already carried it out, and with ERROR otherwise.
       Either way the registers then hold their reset
       values.
   * - First cycles after ``rst_n`` rises
     - A transfer whose address phase is taken on one of
       the first five rising ``hclk`` edges ends with
       ERROR. The sixth and seventh edges may give either,
       and from the eighth on transfers complete normally. Mismatch
       counters stay at 0. Frames are dropped until
       ``STATUS.BUFFER_READY`` is set after the initial
       fill (specification, section 4.1).
   * - ``hresetn`` low
     - ``hreadyout`` is high and ``hresp`` is OKAY.
       ``hrdata`` keeps the last value that the slave
       loaded, and is unknown after power-up. Decoding,
       configuration and counters go on.
   * - ``hresetn`` falls during a transfer
     - Order free. A write whose request had started to
       cross takes effect whole, with its own address and
       data, or not at all. The core never writes another
       value or another address because of the reset. A
       read is lost.
   * - First cycle after ``hresetn`` rises
     - The slave accepts a transfer once the
       handshake of any transfer cut short by the
       reset is idle. A read or write then completes
       normally after 4 or 5 wait states at the clocks
       of mode ``func``, also when the reset cut a
       transfer short.
   * - Both resets
     - Each acts as above. If ``hresetn`` rises first,
       the AHB side answers with ERROR until the core has
       left reset. If ``hresetn`` rises after ``rst_n``,
       the design completes a transfer taken in the first
       cycle after ``hresetn`` rises normally if the core
       was ready by the ``hclk`` edge on which ``hresetn``
       is first seen high, and otherwise ends it with
       ERROR without carrying it out.
