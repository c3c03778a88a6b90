spares-02: spare groups over the whole core stretch the clock trees
===================================================================

1. What was run
---------------

The same pool as spares-01 (180 sites, 7,020 cells, 61,484 um2, floorplan
utilization 45.85% with the spares and 44.86% without), with the tie cells
clear of the taps, through ``make rev-b-gds``.

2. What failed
--------------

Placement and the clock tree passed, with 25,941 flops in the chains. The
route stage stopped at its gate:

.. code-block:: text

   global_route_repaired: setup -0.469 ns, hold 0.086 ns
   Error: route.tcl, 89 route: setup -0.469 ns and hold 0.086 ns on global routes, under -0.150 ns

The worst path runs from copy A of lane 3's engine state into a tag-store
entry behind its gate, launched at 7.59 ns and captured at 6.38 ns. In
run power-03 the same kind of path was launched at 5.95 ns and captured at
5.25 ns. The clock tree estimate of this run read 6.426 to 6.895 ns of
insertion at ss. Every copy's ungated tree had to reach the 540 spare
flops, many of them in the empty corners of the strip, far from the
logic, while the gated trees kept their reach, so the gap between the two
grew by about 0.5 ns.

3. Fix
------

The spares are placed after global placement, and a site is used only
where each copy has at least 20 registers within half a column across and
one band period up or down. Spares in the empty corners would serve no
change either. Run spares-03 kept 116 sites (4,524 cells, 39,623 um2), and
its clock tree read 5.817 to 6.258 ns. It was stopped at the clock tree so
that the next run could also take the reset and the channel sites (run
spares-04).
