place-05: placement of the current netlist
==========================================

1. Run
------

The floorplan and placement stages ran through ``make place`` on the netlist
of 72,497 cells and 22,653 flip-flops, at density 0.7 without guides, on 8
threads. The reports, checks and picture followed with ``make layout-report``,
``make layout-picture``, ``make layout-checks``, ``make check-cases`` and
``make early``. Floorplan, placement, reports and picture took 118 s (the
placement steps 69 s, global placement 46 s of them), the checks about a
minute and the early sign-off 9 minutes. doc/layout_placed.png is this run's
picture.

2. Outline and placement
------------------------

.. code-block:: text

   outline: cells 1081320 um2 (flip-flops as scan twins), SRAMs 1525700 um2, taps 1.64 %
   outline: die 5047.58 x 1263.04 um (aspect 3.996), core 5027.34 x 1243.04 um, 457 rows
   outline: SRAM row at y 445.725, top edge 843.225 (1.425 over a cell line), rail clearance 1.00 um
   macros: channels 132.02 um, ends 132.48 um
   scan stitch: 22653 flip-flops in 8 chains (2832, 2832, 2831, 2832, 2832, 2831, 2832, 2831), 15 synchronizers kept in order, 3 lockup latches
   scan stitch: links 358.3 mm in all, 15.8 um a flip-flop
   [INFO GRT-9010] 1677 gcell edges exceed the adjusted capacity by 1848 tracks; all have free tracks.

The table gives the placed figures. Timing is at ss_100C_1v60 with scan
flip-flops, clock gates, 5 % derates and the SDC's uncertainty, and with ideal
clocks.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Cells (no taps)                  85,172
Cell area                        1,234,157 um2
Utilization                      45.37 % (42.92 % at the floorplan)
Worst setup slack                +0.686 ns
Total negative slack             0
Worst hold slack (ideal clocks)  +0.049 ns
Slew and load violations         0
Global route                     1,677 edges over the adjusted capacity
Closest copies of a triple       10.88 um
===============================  ==========================================

The worst setup path after repair runs from
``g_lane[0].u_buffer.u_rmw.position_q`` to ``g_lane[0].u_buffer.u_scrubber.state_q``
and ``u_frame_buffer.port1_q``. Before repair_timing the worst slack was
-4.73 ns on the frame buffer's slot allocation, ``slot_q`` to ``slot_q``
(26 stages, two or4 cells of 1.6 and 1.9 ns), then -1.24 ns from
``u_rx.frame_close_q`` and -1.09 ns from ``u_rmw.state_q`` to the tag store's
``alarm_q``. Repair sized 19,863 cells to close them.

3. Checks
---------

The floorplan check passed all 1,509 items (utilization, SRAMs, keep-outs,
pins, layers, bands and the eight chains with their lockup latches), and the
separation check measured 7,828 triples and 25,049 per-copy cells with
nothing under 10 um. Each check failed on its bad input. The early sign-off
passed its lock, exceptions, constrained, sdc and tap items (SIGNOFF PARTIAL,
as an early run ends).

Not checked at this stage: hold with a clock tree, routing, antennas, DRC and
the supply drop. The cell count is over the specification's ceiling of
72,000 before any clock tree.
