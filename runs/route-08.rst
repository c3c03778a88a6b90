route-08: one clock tree per copy
=================================

1. Run
------

``make place placed-checks layout-checks eco gds`` ran from synthesis on
commit ``0f988b7`` (files equal to it, before the commit), with one clock tree
per copy and the unit resets held by ``scan_en`` in shift mode. Synthesis gives
72,802 cells and 22,833 flip-flops (945,468 um2). The build took about 25
minutes on 8 threads beside a sign-off run.

A first pass with the scan bypass of every unit reset at the units stopped at
the routing gate. ``rst_n`` fed 63 muxes across the die, and repair strung the
pin's net into 22 buffers, which left the reset synchronizers 1.13 ns past
their 12.5 ns bound on the global routes. The unit resets are now the release
registers ORed with ``scan_en``, and only the synchronizers load ``rst_n``.

2. Reports
----------

.. code-block:: text

   cts: clk root of tree a at 2517.35 13.60 drives 3443 sinks
   cts: 8 root nets, 831 nets behind clock gates
   cts: clock cells by tree after the tree: a 1431 b 1532 c 1642 shared 50 mixed 0
   cts: setup 0.153 ns, hold 0.102 ns
   global_route: setup -0.787 ns, hold -0.017 ns
   global_route_repaired: setup -0.003 ns, hold 0.103 ns
   [INFO DRT-0199]   Number of violations = 0.
   routed: setup 0.007 ns, hold 0.088 ns
   final: setup 0.007 ns, hold 0.072 ns
   CHECK PASS separation
   CHECK PASS clock ownership
   CHECK PASS scan chains: 8 chains, 22833 flops (2855, 2854, 2854, 2854, 2854, 2854, 2854, 2854), 2 lockup latches, every pattern out after exactly the chain length, no X
   CHECK PASS reset: 2 netlists, every control output known from reset assertion through 400 cycles after release

The clock report of the final layout at ss follows.

.. code-block:: text

   clock report: clk ss_100C_1v60 trees a/b/c/shared mean 6.419/6.523/6.483/6.234 ns, skew 0.460/0.770/0.567/0.315 ns
   clock report: clk ss_100C_1v60 copies' means 0.104 ns apart, skew across copies 0.770 ns
   clock report: hclk ss_100C_1v60 trees a/b/c/shared mean 6.138/6.161/6.190/6.170 ns, skew 0.038/0.062/0.103/0.000 ns
   clock report: worst sink slew 0.187 ns

3. Results
----------

The table compares route-07, with one tree for all copies, and this run.
Timing is the flow's own over both modes and three corners, after the ECO.

=============================  ==================  ==================
Figure                         route-07            route-08
=============================  ==================  ==================
Setup WNS                      +0.376 ns           +0.007 ns
Hold WNS                       +0.092 ns           +0.072 ns
Gcell edges over adjusted      6,318               5,253
capacity (none over raw)
Router DRC markers             0                   0
Cells (no fill)                99,830              103,591
Utilization, floorplan/final   43.23 / 46.88 %     43.16 / 47.97 %
clk insertion at ss            5.11 to 5.81 ns     6.12 to 6.90 ns
clk skew at ss                 0.704 ns            0.779 ns
Clock cells of two owners      1,251 (one tree)    0
Closest copies                 10.88 um            10.88 um
=============================  ==================  ==================

The count of clock cells that serve two owners (copies, or a copy and the
SRAMs or latches) for one tree was taken by the new check on the final DEF of
the sign-off build of commit ``e28d4b1`` (run signoff-02), whose flow is that
of route-07. The separation check counted 7,888 triples, and 10,023 to 10,174 per-copy
cells a copy, with clock cells of different copies at least 10.88 um apart.

4. Diagnosis
------------

Setup lost about 0.37 ns against route-07. Every voted path runs from one
copy's registers to another's, and with separate trees the launch and capture
clocks share no cell, so the timer gives those paths no credit for a common
clock path. At 5% derate on about 6.4 ns of insertion that costs up to 0.6 ns
on the worst paths. The trees are also about 0.6 ns deeper than the single
tree, and their means lie 0.10 ns apart once routed against 0.05 ns at the
clock tree stage. A shallower tree and a timing ECO on the routed database
are the next steps if sign-off finds a miss.
