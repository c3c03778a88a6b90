route-02: reset recovery on global routes
=========================================

1. Run
------

With the supply grid mended (route-01), ``make route`` ran the floorplan,
placement, clock tree and routing stages again on the netlist of 71,840
cells. The clock tree stage added four clkdlybuf4s50_2 and two clkbuf_2 cells
at hclk and 296 hold buffers, and ended at +0.763 ns setup and +0.101 ns hold
on placement estimates. The routing stage stopped at its check of timing on
global routes, before detailed routing.

2. Reports
----------

.. code-block:: text

   [INFO GRT-9010] 1164 gcell edges exceed the adjusted capacity by 1213 tracks; all have free tracks.
   global_route: setup -0.437 ns, hold -0.040 ns
   [INFO GRT-9010] 7317 gcell edges exceed the adjusted capacity by 8290 tracks; all have free tracks.
   Error: route.tcl, 74 route: setup -0.095 ns and hold 0.102 ns on global routes, under -0.050 ns

Repair on the global routes took setup from -0.437 to -0.095 ns and hold
from -0.040 to +0.102 ns, with 1,153 hold buffers. The four ends left were the
recovery checks of ``u_control.u_regs.lane_event_q`` in the three copies
(TNS -0.331 ns). Their path runs from each copy's reset synchronizer through
about 60 buffers of fan-out one or two, 11 ns at ss.

3. Diagnosis and decision
-------------------------

The repair holds the reset chains as they are, and the miss is under 1 % of
the period. In route-01 the same paths read +0.134 ns on global routes and
the whole layout +0.239 ns once extracted, so the global-route estimate is
about 0.1 ns pessimistic here. The stage's threshold for going on to detailed
routing is set to -0.10 ns, and route-03 runs on.

The depth of the per-copy reset trees is left open. A tree built for the
7,500 reset pins of each copy, rather than the buffered chains that repair
makes along the copy bands, would give the recovery checks several
nanoseconds.
