repair-01: copies repaired on the next edge, and one reset driver per copy
==========================================================================

1. Cause and fix
----------------

Two resets of lane 0's frame buffer (``INJECT_RESET`` 0x8000_0004, then
0x8000_0024) 16 cycles apart during an aggregator stall lost every frame
still buffered, and four resets of an idle frame buffer counted 1, 1, 2 and
4. The tag entries were rewritten from their vote only when the idle write
port's rotation reached them, the SRAM capture registers only at their
port's next read, and the tag store held its flag to the end of a rotation.
Each of these registers is now a gated register whose gates also open on a
disagreement of its copies, and the idle Chien search and a disabled lane's
receiver open their gates the same way (specification, sections 4.3 and
8). The rotation is gone, and the tag store registers the OR of its entries'
disagreements.

Placement's repair had built one buffer tree on each of ``rst_n`` and
``hresetn`` for all three copies, so one transient could reset every copy.
The clock-tree stage now gives each copy its own ``buf_4`` from the pin, in
that copy's band, and the separation check fails on any reset-tree cell that
serves more than one copy.

2. What was run
---------------

Revisions A and B were built with ``make gds synth handoff`` and ``make
rev-b-gds rev-b-synth rev-b-handoff`` at 8 threads, and revision B1 with
``make rev-b1-gds`` on revision B's layout (section 5). The testbench ran in the
simulator outside sign-off, every run of ``design.json`` for A, B and B1.
The slack and electrical checks of sign-off (``make slack-signoff``) ran on
revision A. Figures are the router's at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold) unless a line names sign-off.

========================  ====================  ====================  ====================
Item                      Revision A            Revision B            Revision B1
========================  ====================  ====================  ====================
Cells synthesized         72,802 to 80,005      80,262 to 92,199      92,687
Flip-flops synthesized    22,833 to 22,749      25,401 to 25,317      25,317
Floorplan utilization     43.16% to 44.14%      44.86% to 45.97%      as B
Routed utilization        47.90%                51.06% (50.49%        as B
                                                without spares)
Global route, setup/hold  +0.256 / +0.086 ns    +0.637 / +0.058 ns    n/a
Final, setup/hold         +0.011 / +0.048 ns    +0.685 / +0.060 ns    +0.684 / +0.060 ns
Sign-off slack check      +0.381 / +0.071 ns    see signoff-11        see signoff-11
Pins over the slew limit  0                     0                     0
``final.def``             ``d6806b0db8c4b2a6``  ``45ea7eab939aa442``  ``12677072a3acf3da``
Copy triples, closest     7,860, 10.88 um       10,365, 10.88 um      see signoff-11
========================  ====================  ====================  ====================

3. Stops on the way
-------------------

* Revision B's first route stopped at the global-route gate at -0.478 ns:
  the frame buffer's flag register took the compare of all 64 tag entries
  through 14 levels. The tag store registers that OR, and revision B read
  +0.251 ns at the same point with the old clock tree and +0.637 ns with
  the new.
* Revision A's first ECO stopped on ``check_placement``: two repeaters that
  the routed repair put on one copy's tree (``load_slew138805``,
  ``load_slew138823``) joined that copy's group outside its bands. The
  stage now legalizes such cells with the round's split cells (32.6 um at
  most).
* The metal-only stage found no voter of the request synchronizer, as a
  hold buffer stood between copy C and the ``maj3``. It now follows buffers.

4. Checks
---------

The separation check with ``--reset-ports rst_n hresetn`` fails on the
layout before this run (commit ``7b48235``) with 14 shared reset-tree
cells, the first ``hold163036`` (``clkdlybuf4s50_1``) serving copies a, b
and c, and passes on both new layouts:

.. code-block:: text

   reset tree cells  a 5, b 5, c 5, no copy 0, a copy and no copy 0, more than one copy 14
   CHECK FAIL reset ownership: 14 reset-tree cells serve more than one copy, first hold163036

On the RTL before the repair, the run ``inject_repair`` fails:

.. code-block:: text

   BENCH FAIL 40844.8 ns cycle 3268: MISMATCH[4] reads 1 after upset 2 of idle lane 0's frame buffer, expected 2
   BENCH FAIL 103044.8 ns cycle 8244: MISMATCH[4] reads 1 after upsets of copies A and B in a stall, expected 2
   BENCH FAIL 180643.8 ns cycle 14451: lane 0 frame serial 34 counter 8f bits 0 uncorrectable 0 never delivered

With it, every run passes for A (12 runs), B and B1 (13 runs each), and the
RTL-only ``copy_upsets`` run passes on A. The two cases later moved into the
run ``inject_reset``, which passes on A and B, since sign-off allows at most
12 runs (run signoff-11).

5. Revision B1
--------------

The metal-only stage was run seven times on revision B's layout from the
same start, each pass with the stage as changed after the one before.

====  ==========================================================  =======  ==========  ====================
Pass  Stage                                                       Setup    Slew pins   ``final.def``
====  ==========================================================  =======  ==========  ====================
1     voter search through hold buffers, nine value gates         -0.323   46          not kept
2     decoder groups together, middle term on a buf_4, every      -1.675   33          not kept
      extended net on the buf_4 of the nearest unused group
3     as 2, any free buf_4, and a hold buffer shared by two       -0.550   18          not kept
      copies' flops left out too
4     as 3 without the buffers of the extended nets               -0.279   45          not kept
5     gates only on the four bits that read 1 (a21o), as the      +0.267   37          ``a2ada3f282a89ebf``
      read word of an unmapped address is 0
6     as 5, with extended nets on a free buf_4 within 150 um      -0.082   12          not kept
7     as 5, then a buf_4 for each extended net that the routed    +0.684   0           ``12677072a3acf3da``
      change reads over the slew limit, and those nets routed
      again
====  ==========================================================  =======  ==========  ====================

Pass 5's 37 pins lay on seven base nets that the change extends to three
copies' groups: the ``maj3_1`` voters of ``request_seen`` (1.40 ns) and of
three address bits (0.95 to 1.11 ns), the data of bits 0 and 5 (0.76 and
1.00 ns) and the error bit's driver (0.94 ns). Pass 6 showed that a buffer
mends the slew but costs its delay on a path that did not need it (bit 4,
-0.082 ns). Pass 7 is the committed stage: after the change is routed it
reads the slews on the extracted wires and buffers exactly those seven
nets, with free ``buf_4`` cells 66 to 130 um from their drivers. Sign-off's
equivalence, structure and frozen checks passed on pass 5's layout, which
differs from pass 7's only in the seven buffers.
