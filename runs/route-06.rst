route-06: clean build stopped by the reset recovery checks
==========================================================

1. Run
------

``make signoff`` ran on a clean checkout of commit ``30a23a1``, the first
build of the scan stitching that ends every chain on a ``clk`` register and of
the clock tree stage that buffers every output port. Synthesis, floorplan,
placement and the clock tree took about 8 minutes on 8 threads. The routing
stage stopped at its gate on the global routes, so no detailed routing, GDS or
sign-off followed.

2. Reports
----------

.. code-block:: text

   cts: 54 inputs got a buffer
   cts: 53 outputs got a buffer
   cts: setup 0.035 ns, hold 0.100 ns
   global_route: setup -0.865 ns, hold -0.091 ns
   global_route_repaired: setup -1.052 ns, hold 0.106 ns
   Error: route.tcl, 82 route: setup -1.052 ns and hold 0.106 ns on global routes, under -0.100 ns

The worst ends were the recovery checks of ``u_control.u_regs.lane_event_q``
in all three copies (-1.05, -0.96 and -0.74 ns at ss). Each path runs from its
copy's reset synchronizer at the south centre to the register block at the
west end through 46 buffers, most of them of fan-out one, 12.3 ns in all.

3. Diagnosis and fix
--------------------

This is the per-copy reset chain of route-02, which read +0.13 ns in route-01,
-0.10 ns in route-02 and +0.33 ns once routed in route-05. Each unit's reset
net carries up to 7,500 reset pins across the die, and repair builds it as
strings of small buffers along the copy's bands. The slack moves by over a
nanosecond with small changes of placement, so the layout cannot be held to it.

The fix is in the RTL. Each unit and copy now takes its reset from a release
register of its own, which the placer puts among that unit's registers
(specification, section 9). Only the 63 release registers see the nets that
cross the die, and each unit's reset tree stays local. Every unit leaves reset
one cycle later than before, and on the same edge as the others.

=========================================  ===========  ===========
Figure                                     route-05     route-06
=========================================  ===========  ===========
Setup, global routes after repair          +0.084 ns    -1.052 ns
Hold, global routes after repair           +0.096 ns    +0.106 ns
Gcell edges over adjusted capacity         9,447        5,884
=========================================  ===========  ===========

The record route-07 gives the layout with the release registers.
