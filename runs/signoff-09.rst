signoff-09: revision B's whole sign-off with --record and its own checks
=========================================================================

1. Run
------

Run signoff-07 lost revision B's sign-off command to the machine's shutdown.
This run is that part of ``make signoff SIGNOFF_FLAGS=--record`` for
revision B, the target that make signoff runs last:

.. code-block:: text

   make rev-b-revision-signoff SIGNOFF_FLAGS=--record

It ran in the checkout of run release-02 (a clean clone, at commit
``ec2b97b``), on that run's build of revision B (``final.def``
``195033e8a1c47cff``), from 02:19 to 03:20 UTC on 2026-12-22, with nothing
else running. The target runs the sign-off command and then the project's
own checks of the layout.

2. Result
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 632 s
   PASS  frozen       4 of 4 items passed, 700 s
   PASS  gatesim      24 of 24 items passed, 862 s
   PASS  slack        48 of 48 items passed, 932 s
   PASS  power        4 of 4 items passed, 1131 s
   PASS  ir           2 of 2 items passed, 1235 s
   PASS  routing      6 of 6 items passed, 1691 s
   PASS  lvs          10 of 10 items passed, 2115 s
   PASS  drc          3 of 3 items passed, 3520 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uplink_decoder_b: 31 passed; not applicable: levels, faults, record

(Excerpt: 14 of the 34 checks' lines. The other 18 checks passed too, and
levels and faults were not applicable.) The figures equal signoff-08's and
release-02's: setup +0.476 ns, hold +0.071 ns, 170.75 mW (goal 175 mW),
80,262 synthesized cells, frame interval 7.997 cycles. ``runs/signoff.csv``
was written again with the same 16 figures, so the file did not change.

3. Own checks
-------------

.. code-block:: text

   CHECK PASS floorplan
   CHECK PASS separation
   CHECK PASS clock ownership
   CHECK PASS utilization: report written
   CHECK PASS separation
   CHECK PASS clock ownership
   CHECK PASS utilization: report written
   CHECK PASS scan chains: 8 chains, 25401 flops (3176, 3175, 3175, 3175, 3175, 3175, 3175, 3175), 2 lockup latches, every pattern out after exactly the chain length, no X
   CHECK PASS reset: 2 netlists, every control output known from reset assertion through 400 cycles after release

The first four lines are the placed layout's checks, the next three the
routed layout's. make ended with status 0 after 61 minutes.
