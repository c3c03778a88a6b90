place-06: placement of the 71,840-cell netlist
==============================================

1. Run
------

``make place``, ``make layout-report``, ``make layout-checks`` and
``make layout-picture`` ran at commit ``18c01d6``, after the Chien search was
set to 34 positions per cycle and three selects were kept inside their arrays.
Synthesis, floorplan and placement took about four minutes on 8 threads.
doc/layout_placed.png is this run's picture, and the specification's size and
floorplan sections quote its figures.

2. Results
----------

The table gives the figures of the placed layout. Timing is at
ss_100C_1v60 with scan flip-flops, clock gates, 5 % derates and the SDC's
uncertainty, and with ideal clocks.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Synthesized cells                71,840 (22,635 flip-flops)
Placed cells (no taps)           91,878
Utilization                      42.98 % at the floorplan, 45.46 % placed
Worst setup slack                +1.027 ns (recovery at tag-store resets)
Total negative slack             0
Worst hold slack, ideal clocks   -0.159 ns (repaired after the clock tree)
Copy separation                  10.88 um, no pair under 10 um
Floorplan and scan check         CHECK PASS, 1,508 items
===============================  ==========================================

.. code-block:: text

   worst slack max 1.027
   worst slack min -0.159
   tns max 0.000
   closest triple    10.88 um (g_lane[0].u_buffer.u_frame_buffer.head_q.copy_*[5]$_DFF_PN0_)

The slack gained 0.34 ns over place-05, mostly from the shorter Chien
evaluation at 34 positions. Global-route congestion was not recorded for this
run. The clock-tree runs that follow start from a placement redone after the
grid's SRAM bars were moved (route-01), on the same netlist.
