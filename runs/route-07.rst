route-07: unit release registers, routed to the ECO
===================================================

1. Run
------

``make place placed-checks eco gds`` ran from synthesis on the RTL with the
unit release registers of route-06, the counter check of header lock and the
AHB crossing registers without reset (specification, sections 3.1 and 9).
Synthesis gives 73,027 cells and 22,833 flip-flops (950,060 um2 of standard
cells). Each stage ran on 8 threads, the whole build in about 13 minutes.

A first pass of the same RTL routed at +0.505 ns, but the copy-separation
check found 44 pairs under 10 um. Repair had moved three buffers that
placement had grouped with one copy onto another copy's reset tree, and they
stayed fenced in the old copy's bands. Grouping now follows the copy that a
reset-tree cell serves at each stage. That pass also showed ``rst_n`` timed
against the scan bypass of each unit's reset (-0.33 ns on the global
routes), a path that case analysis turns off in mode ``func``. The bound on
``rst_n`` now ends at the reset synchronizers, which are its only loads in
that mode.

2. Reports
----------

.. code-block:: text

   CHECK PASS func constraints_match: 0 warnings while reading constraints/func.sdc
   CHECK PASS func constrained: check_setup is clean
   cts: setup 0.286 ns, hold 0.100 ns
   global_route: setup -0.120 ns, hold -0.141 ns
   global_route_repaired: setup 0.025 ns, hold 0.101 ns
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 antenna violations after detailed route
   routed: setup 0.376 ns, hold 0.073 ns
   final: setup 0.376 ns, hold 0.092 ns
   CHECK PASS separation
   CHECK PASS scan chains: 8 chains, 22833 flops (2855, 2854, 2854, 2854, 2854, 2854, 2854, 2854), 2 lockup latches, every pattern out after exactly the chain length, no X
   CHECK PASS reset: 2 netlists, every control output known from reset assertion through 400 cycles after release

The worst recovery check is now +0.74 ns on the global routes, at a reset
synchronizer, against -1.05 ns in route-06. The first pass had +0.94 ns at
the tag stores once routed.

3. Results
----------

The table compares route-05 with this run. Timing is the flow's own, over
both modes and the three corners, after the ECO stage.

=============================  ==================  ==================
Figure                         route-05, eco-01    route-07
=============================  ==================  ==================
Setup WNS                      +0.325 ns           +0.376 ns
Hold WNS                       +0.077 ns           +0.092 ns
Gcell edges over adjusted      9,447               6,318
capacity (none over raw)
Router DRC markers             0                   0
Antenna violations             0                   0
Cells (no fill)                99,815              99,830
Utilization, floorplan/final   42.98 / 46.96 %     43.23 / 46.88 %
Closest copies                 10.88 um            10.88 um
clk skew at ss                 0.884 ns            0.704 ns
Scan chains, lockup latches    8, 3                8, 2
=============================  ==================  ==================

The separation check counted 7,888 triples and 26,528 per-copy cells (2,864
of them in reset trees). Every chain now ends on a ``clk`` register.

4. Sign-off of slack, electrical rules and crossings
----------------------------------------------------

The sign-off command's slack, electrical and crossing checks ran on the final
DEF of this run in 18 minutes, with their own extraction:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1080 s
   PASS  slack        48 of 48 items passed, 1083 s
   figures: period_ns=12.5 setup_slack_ns=0.51624 hold_slack_ns=0.055221
   FAIL  crossings    8 of 9 items passed, 264 s
           fail pending/*: nothing fails under the pending row uplink_decoder:crossings: remove the row

Every crossing item passed, so the scan chain that ended on an ``hclk``
register in route-05 is mended, and the pending row is removed.

5. Open items
-------------

- ``clk`` still has one tree for all three copies. One tree per copy is the
  next change (specification, section 8).
