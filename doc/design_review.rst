.. ============================================================================
.. design_review.rst : design review findings and their coverage
.. ============================================================================

======================================
Design review of ``uplink_decoder``
======================================

1 Review
========

The design was reviewed against the block's requirements before design work
started, in three independent passes: ordinary operation, limits with errors
and mode changes, and budgets. Each pass worked concrete cases through the
design and reported only faults it could show with a failing case. The design
was then fixed, and the specification carries the fixes. The ordering rules of
the frame buffer were afterwards model-checked in Murphi (section 3).

An entry marked *done* has been run and passed. An entry marked *planned* names
the run that must cover the finding and has not yet been recorded as passing.

2 Findings of the review
========================

The findings, the fix taken and the run that covers each are given below.
Section numbers refer to the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Four phase-aligned lanes, every frame with three errors in words 0, 2
       and 4 of one macro. A shared corrector at the centre needs about 8
       strip and port edges a word, 10 to 12 cycles a frame. At 9 cycles a
       frame, lane 3's syndrome register is overwritten at cycle 96 and frames
       are lost.
     - Serious
     - The read-modify-write engine sits in each lane beside its macros, with
       room for two frames' corrections. Only error positions travel along the
       strip, and every shared unit takes a frame every 8 cycles or less
       (sections 5 and 6).
     - Run test=workload with three flagged words in one macro on every lane,
       ``frame_interval_cycles`` of 8.0 and no frame dropped (done, signoff-01).
   * - R2
     - Two upsets in word 7 of a slot. With the tag in beat 0, the tag leaves
       before word 7 is decoded, and a frame with a garbled word leaves
       unflagged. A corrector that re-encodes a double-error word also turns it
       into a clean codeword.
     - Serious
     - The tag moved to beat 3. Every double error found while the frame is
       read sets its uncorrectable flag. The engine never writes back a
       double-error word and flags the frame instead (sections 2.6 and 6).
     - Run test=inject_sram with a two-bit upset in the last word and in a
       flagged word, each delivered flagged and counted (done, signoff-01). Port
       pipeline model, which fails when the engine re-encodes without the
       check (done).
   * - R3
     - ``hresetn`` through two-flop synchronizers lets an access in the first
       cycle after release complete OKAY while the slave is still in reset, and
       the write is lost. Copies that leave reset on different edges leave
       every mismatch counter at 1 after an ordinary reset.
     - Serious
     - ``hresetn`` drives the AHB domain's reset trees directly and is timed as
       an AHB input. Mismatch counting starts 4 cycles after the core reset is
       released (sections 8 and 9).
     - Run test=core_reset and run test=ahb_reset, each reset alone in traffic
       with an access in the first cycle after it and every mismatch counter
       at zero (done, signoff-01). Run test=core_reset with core resets swept
       over a write that waits for the acknowledge of the read before it, and
       the ``hclk`` edge from which transfers are taken again (done, not yet
       in a sign-off record).
   * - R4
     - The clock gates of tag entry 12 for copies A and B were placed 5.44 um
       apart in free rows. One ion opens both, and two copies take entry 13's
       tag and outvote copy C.
     - Serious
     - Clock gates, reset and crossing synchronizers and reset-tree buffers are
       fenced into their copy's bands, and the separation script measures
       every per-copy cell (sections 8 and 14.3).
     - Copy-separation script on the placed database of run place-05, and
       failing on its bad test case (done). Copy-separation script on the routed
       database of revision A, eco-01 (done), and of revision B (planned).
   * - R5
     - An idle Chien search or a disabled lane keeps an upset copy wrong, and
       a count per cycle would run at 80,000 a millisecond. During a long
       aggregator stall the tag entries are never rewritten, so a second upset
       flips a vote.
     - Serious
     - Mismatch counters count rising edges, and a disagreement of a gated
       register's copies opens its gates, so the tag entries, the SRAM
       capture registers, an idle Chien search and a disabled lane's
       receiver rewrite the upset copy on the next edge (sections 4.3
       and 8).
     - Run test=inject_reset on a gated unit, on the tag store during a
       long stall, on two copies of a stalled lane's tag store reset 16
       cycles apart and with four resets of an idle frame buffer, each
       counted (the last two fail on the RTL before the repair; runs
       repair-01 and signoff-11).
   * - R6
     - Injection by one XOR per state bit costs 2,800 to 5,600 cells (7 to 14%
       of the block) and puts a gate in every loop.
     - Serious
     - Injection resets one copy of one unit through a gate on its reset tree,
       and inverts chosen bits of one lane's next SRAM write (section 11).
     - Synthesis cell count by unit, section 13 (done).
   * - R7
     - The typical view limits the SRAM address and mask transitions to
       0.04 ns, and ``buf_8`` and ``buf_16`` give 0.044 to 0.046 ns at ss.
       Port 1 address bits 7 to 4 are on the south edge, and bits 3 to 1 and
       ``csb1`` on the east side, so a readout in the north band cannot drive
       them.
     - Serious
     - Port control for both ports sits in the south band, with strong drivers
       at the pins. These pins are held to the constraints' transition limit
       and listed with the reason in the sign-off configuration (section
       14.2).
     - Placed transition report of run place-05 (done). Sign-off electrical
       check at every corner on the routed database of eco-01 (done).
   * - R8
     - Counting the macros, the 43% target gives a 5.2 mm2 core at 19%
       standard-cell density, and revision B reaches about 44%, not 46%.
       Counting logic alone gives a 3.55 x 0.89 mm strip, in which the eight
       macros fit only rotated, 41 um apart.
     - Serious
     - No change of method. Utilization is the placer's and the sign-off
       command's reading (cells, taps and macros over the core). Rotated
       macros would put their met4 pins on their sides and were not taken. The
       reading is stated in section 14.1 and revision B's expected figure in
       section 16.6.
     - Utilization script at the floorplan and after placement in run
       place-05 (done). Utilization script on the routed database of eco-01
       (done) and of revision B (planned).
   * - R9
     - The cell sums were misadded, and the Chien positions per cycle move
       only about 3,000 cells over 34 to 64, so even 34 positions leave the
       block about 16% over the planned 36,000 cells.
     - Minor
     - The sums were corrected. The first synthesis set the positions per
       cycle and corrected the planned size (section 13).
     - Synthesis cell count by unit, section 13 (done).
   * - R10
     - ``maj3_1`` alone takes about 0.86 ns at ss, against the 0.5 ns allowed
       for each voter crossing.
     - Minor
     - The budget for a voter stage was raised to about 1 ns.
     - Placed timing at ss in run place-05 (done). Sign-off timing on the
       routed database, signoff-01 (done).

The review found the following sound: the frame, codeword, SECDED, tag and
beat widths, the SRAM address map and 256-cycle fill, the writer's port 0
cadence, the half-cycle read against the macro's model, the Chien cycles over
the whole range of positions, the locator loop, the band spacing, the pins per
edge, the port budgets, the scrubber's cancel rule, the IR-drop budget and the
eight scan chains.

3 Findings of model checking
============================

Two Murphi models check the ordering between the lane writer, the
read-modify-write engine, the scrubber and the readout on one lane's SRAM pair,
at two slots of two words (``model/uld_messages.m`` and
``model/uld_port_pipeline.m``, run by ``make model``). Both pass. Each finding
below is a rule that the specification leaves open and that a model violates
when the rule is taken out. The frame buffer RTL keeps all three.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - One lane holds a ready frame. The readout reads it and releases the
       slot, and in the next cycle still sees the lane's ``head_ready`` high,
       because the answer to its release has not come back through the
       crossing registers. It takes the lane again and reads the next slot
       before that frame is complete.
     - Serious
     - The readout leaves a lane alone while it reads the lane's frame and for
       six cycles after the release. The loop from the release back to
       ``head_ready`` has five registers, so two cycles are spare. A register
       added on that loop must lengthen the hold-off.
     - Port pipeline model, which fails with the hold-off one cycle shorter
       than the loop (done). Run test=lanes with one lane enabled and back to
       back clean and corrected frames (done, signoff-01).
   * - M2
     - A stale word with a single error lies in a freed slot. The scrubber
       reads it, and two cycles later the writer stores the new frame's word
       there while the scrubber still decodes. If the watch for writes starts
       only when the error is known, the write is missed and the write-back
       restores the old word.
     - Serious
     - A port 0 write to the word at any edge after the scrubber's read cancels
       the write-back. A write-back that loses port 0 is dropped and the word
       is read again.
     - Port pipeline model (done). Run test=inject_sram with ``SCRUB_EN`` set
       at swept times, so that a scrubber read meets the writer (done,
       signoff-01).
   * - M3
     - The engine sends the frame's done flag as it issues its last correction
       write. The tag store offers the frame, and the write reaches the port
       after the readout owns the slot.
     - Serious
     - The engine writes the tag only after its last write has been granted
       on port 0.
     - Message model (done). Run test=workload with three flagged words in one
       macro (done, signoff-01).

4 Findings of the second review
===============================

A second review of the plan worked six more cases through it. Each case below
held for the plan as written. The fix, and the test or run that shows it, are
given for each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - ``clk`` has one tree, so one leaf buffer can drive all three copies
       of a register. A charge collected in it late in the cycle adds a
       clock pulse, and all three copies load twice. The readout's beat
       counter then skips a beat, the copies agree, and no mismatch is
       counted. The separation check passes, because it measures only the
       registers.
     - Serious
     - One clock tree per copy in each domain, split at the pin, with each
       tree's cells fenced into its copy's bands, and a fourth tree for the
       SRAMs and lockup latches (specification, sections 8 and 15). The
       separation check fails on any clock cell that drives two copies.
     - Copy-separation check with clock ownership on the placed and routed
       layout of run route-08 (done): no clock cell serves two copies, and
       clock cells of different copies stand at least 10.88 um apart. The
       same check finds 1,251 shared clock cells in the one-tree layout of
       run signoff-02.
   * - S2
     - A constant payload whose scrambled bits hold a copy of the sync gives
       the same copy in every frame. A lane enabled just after a true header
       finds the copy first, confirms it 256 bits later and stays locked on
       it, delivering garbage.
     - Serious
     - A header confirms only with a counter one more than the header before
       it (specification, section 3.1).
     - Run test=lock: a constant payload with a copy of the sync in every
       frame, met first after the enable, and confirmations that fail on the
       counter alone (done). With the earlier RTL the lane delivers garbage.
   * - S3
     - ``hresetn`` cleared the address, write flag and data that cross to
       the core. A reset just after a write's request had entered the core's
       synchronizers changed them while the core took them, so the core could
       act on a mixture, such as the address of ``CTRL`` with cleared data,
       which disables every lane.
     - Serious
     - The crossing's address, write flag and data have no reset and change
       only while the handshake is idle (specification, section 9).
     - Run test=ahb_reset: ``hresetn`` at 41 offsets, 0 to 100 ns after a
       ``CTRL`` write's launch, each followed by an access on the first
       edge (done). A slave whose data register is cleared by the reset
       fails it.
   * - S4
     - The plan did not say which units stop when a lane is disabled. If the
       buffer and its port control stopped too, a lane holding ready frames
       would hang the shared readout.
     - Serious
     - None needed in the design: only the receiver stops, and frames
       already accepted are still corrected and sent (specification,
       section 3.3).
     - Run test=lanes: a lane disabled mid-frame with 20 ready frames and
       corrections pending during a stall (done).
   * - S5
     - A stale double error in a free slot, found by the scrubber while a new
       frame fills that slot, would mark the new frame uncorrectable by the
       plan's rule for the engine.
     - Moderate
     - None needed in the design: the scrubber only counts a double error and
       never flags a frame or the error output (specification, section 6).
       The count repeats on every pass while the word stays, as the register
       description states.
     - Run test=inject_sram: a two-bit upset left in a freed slot, two
       scrubber passes, then 72 frames through that slot, none flagged
       (done).
   * - S6
     - The plan leaves open the expected count after a sequence miss. Counting
       on makes one lost frame flag every later frame, and reloading makes
       one bit error in a counter flag two frames.
     - Moderate
     - Revision B's rules give each outcome, the next expected count, the
       consecutive misses before a return to HUNT, and frames dropped on a
       full buffer (specification, section 16).
     - Run test=sequence of revision B (done, revision B's bench check at
       commit ``c095518``; specification section 17).

5 Findings of the review of revision B
======================================

Revision B changes the architecture, so its rules (specification, section 16)
had a review of their own against the requirements, independent of their
writing, which worked concrete cases through them. The cases were found by
reading the requirements and the specification, and nothing was run. Each is
settled by a rule of section 16 and covered by a case of the run
test=sequence, whose cases are listed in section 17 of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - ``LOCK_CONFIRM`` 1, ``SEQ_MISS_LIMIT`` 1, and a constant payload with
       a copy of the sync 100 bits after the true header. The lane locks on
       the copy, the next copy is repeated, and the lane goes to HUNT but
       still accepts that frame. A search resumed after the copy's sync
       locks on the true header inside the accepted frame, and one resumed
       after the frame locks on the copy again, for ever.
     - Serious
     - The header whose miss reaches ``SEQ_MISS_LIMIT`` is refused. Its
       outcome and the return are counted, it is neither received nor
       dropped, and the search resumes after its sync, as after a failed
       confirmation (section 16.3).
     - Run test=sequence, case copy_lock (done, commit ``c095518``).
   * - B2
     - The run of misses was not defined in full. A re-lock that kept an old
       run returned to HUNT on one counter error. After 20 misses with
       ``SEQ_MISS_LIMIT`` 0, a limit of 6 gave three outcomes for a
       saturating, a wrapping and a held count. A header position without
       sync between two misses could skip or end the run.
     - Moderate
     - A 4-bit run count, saturating at 15, that counts while the limit is
       0. It is cleared on entry to LOCKED, on lane enable and by a header
       in sequence, and holds at positions without sync. After each miss
       that adds one it is compared with the limit (``>=``), and a limit
       of 0 never returns the lane (section 16.3).
     - Run test=sequence, case run (done, commit ``c095518``).
   * - B3
     - ``MISS_LIMIT`` 3, ``SEQ_MISS_LIMIT`` 1, locked with E at 10. Header
       10 has a sync bit error and is tolerated unchecked, so header 11 is
       lost and drops lock. If L took the counter at the position without
       sync, header 11 would be in sequence instead, so the rules gave two
       readings and two tags.
     - Moderate
     - E and L change only at checked headers. A lost outcome whose d
       equals the number of positions without sync since the last checked
       header is flagged and counted, but leaves the run unchanged
       (section 16.2).
     - Run test=sequence, case sync_error (done, commit ``c095518``).
   * - B4
     - Three flags per slot take 2,304 flip-flops over 64 slots, four
       lanes and three copies, 10.1% of revision A's 22,833. With 576 for
       twelve 16-bit counters and 144 for E and the run, revision B adds
       about 13% to the flip-flops and reaches about 45.5% utilization in
       the frozen core.
     - Moderate
     - One 2-bit outcome code per slot, stored in the tag entry and
       decoded to tag bits 34 to 32 at the readout (section 16.4). The
       codes take 1,536 flip-flops. Revision B is estimated at 2,556 added
       flip-flops (11.2%) and about 45.1% utilization at the floorplan,
       until its synthesis replaces the estimate (section 16.6).
     - Run test=sequence, case codes (done, commit ``c095518``).
       Synthesis of revision B adds 2,568 flip-flops against the 2,556 of
       section 16.6 (done, run rev-b-01).
   * - B5
     - ``COUNTER_CLEAR`` did not name the new counters. After misses, bit 1
       is written and ``SEQ_LOST[0]`` read, and both 0 and the old count
       fit. The word at ``0x30C + 16n`` had no response.
     - Minor
     - Bit 1 clears the sequence counters with the lane counters, and bit
       0 leaves them. ``0x30C + 16n`` is outside the map and ends with
       ERROR, like ``0x21C + 32n`` (sections 10.2 and 16.5).
     - Run test=sequence, case clear (done, commit ``c095518``).

Rule 3 of the sequence check moves E on for a repeated counter, so a true
duplicate that takes the place of a frame hides that frame's loss. Counters 8,
9, 9, 11 and 12 flag only the second 9, and no loss. This is stated as a known
limit of revision B (specification, section 16.1) and is checked as such by
case examples of the sequence run (done, commit ``c095518``).

6 Findings of the review of the power recovery
==============================================

The power recovery of revision B (specification, section 16.8) was reviewed
before its RTL was laid out, by a reviewer who had no part in the plan and
was given the requirements, the plan and the power analysis of run
power-01. The findings are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The plan put one clock gate on each SRAM port. Its latch holds the
       enable through the high phase of ``clk`` and is state outside the
       SRAMs that is not triplicated. An upset that sets it just after an
       edge without an access, while the select for the next edge is
       already low, gives the macro an edge in mid-cycle on an address that
       is still settling, and a valid codeword is written to the wrong word.
     - High
     - The SRAM port gates are left out. The SRAM clock pins stay on the
       fourth tree and are clocked on every edge, as in release 1.0. A port
       clock voted from three per-copy gates is a possible later change.
     - Revision B's RTL has no SRAM gate (``eco/revision_b_power.patch``);
       run power-02 measured the plan with them.
   * - P2
     - An upset that falls less than the enable path's delay before an edge
       reaches the gates' latches after they have closed. The gated copy is
       then rewritten one edge later than an ungated one would be, and the
       disagreement can last into a second cycle.
     - Moderate
     - Section 16.8.1 gives the bound: the next edge, or the one after for
       an upset within the enable path's delay of the edge.
     - The ordinary repair: run test=inject_reset of revision B resets each
       copy of every unit in traffic, the gated units included, expects one
       count for each upset and reads every lane and mismatch counter back
       (done, on the RTL and on the synthesized and routed netlists, bench
       and gatesim checks of runs release-02 and signoff-09). The late
       upset is reached by no test. An injection asserts its copy's reset
       from a register clocked by ``clk``, so the disagreement always
       starts just after an edge, and every simulation, the sign-off's
       gate-level runs included, runs without cell and wire delays. The
       RTL-only run test=copy_upsets sets and clears single bits of single
       copies of two gated counters just after an edge, while they hold,
       and expects the vote to hide each and the mismatch counter to count
       it (``make copy-upsets`` and ``make rev-b-copy-upsets``, done). The
       enable path itself is timed by sign-off, and every gate enable meets
       setup by 1.835 ns or more (run signoff-07).
   * - P3
     - A latch upset that opens a gate in the high phase of ``clk`` clocks
       that copy in mid-cycle, and it can take an input that already holds
       the next value. The plan said that the copy loads the value it holds.
     - Minor
     - The text now says that the copy may take the next value early, that
       the next edge rewrites it from the vote, and that the flag may count
       one.
     - No test reaches the latch upset. The latch lies inside the kit's
       clock gate cell, which has no reset or set input, and neither
       injection register reaches it, so no run of the RTL or of a netlist
       opens one copy's gate while the enable is low. The RTL-only run
       test=copy_upsets forces register copies, not the latch, and no case
       that forces the latch of one copy's gate was tried. Only the repair
       that follows is exercised, by runs test=inject_reset and
       test=copy_upsets under P2, where one disagreeing copy of a gated
       register is rewritten from the vote and counted once.
   * - P4
     - With a port gate, a port stops with its last request still
       registered, so "the macro sees the same accesses" was not shown for
       a later access on the other port.
     - Moderate
     - No SRAM gate is kept (P1), so every port registers a deselect on
       every idle edge, as in release 1.0.
     - As P1.
   * - P5
     - Synthesis counted 1,107 cells fewer than release 1.0 with 238 gates
       added. If the hold of the vote had gone from a gated register's
       input, a mismatch would load the input and all three copies would
       agree on a wrong value.
     - Moderate
     - The input cone of copy A, bit 0, of ``SYNC_LOSSES[0]`` in the
       synthesized netlist reads all three copies, the clear and the event.
       The drop is spread over units that have no gate (lane receivers 132
       cells, readout 414). The equivalence proof holds each gated copy's
       input to the RTL, which holds the vote. The RTL-only run
       test=copy_upsets upsets one copy of two gated counters while their
       enables are low, and the vote hides each upset.
     - Sign-off equivalence of revision B; the cone was read once, in run
       power-02.
   * - P6
     - The engine's arrival enable comes from the corrector across the
       strip, and reaches a gate whose clock pin is ahead of its registers.
       The plan gave no slack for it, and left the readout's arrival
       registers out for the same reason.
     - Moderate
     - The layout runs time every gate enable. The engine's arrival stays
       gated if it meets setup with the 0.35 ns uncertainty at ss.
     - Run signoff-07: the engine's arrival gates meet setup by 2.818 ns
       at ss_100C_1v60, and every gate enable by 1.835 ns or more (done).
   * - P7
     - Each of the 768 tag-entry gates costs 16.05 uW of clock power, not
       the 13.4 uW of two free flip-flops, and port 0's saving with
       independent selects is 8.22 mW.
     - Minor
     - The estimate uses 16.05 uW a gate.
     - Specification section 16.8.
