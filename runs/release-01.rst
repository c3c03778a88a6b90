release-01: release bars of both revisions from a clean checkout of 1a1e7d8
==========================================================================

1. Run
------

``make release`` ran on a clean checkout of commit ``1a1e7d8`` with an empty
build folder, from 10:00 UTC on 2026-12-21. The commit adds the ``release``
target to the Makefile; the sources, constraints, scripts and committed views
are those of ``f626ab7``, which run signoff-06 signed off. The target builds
both revisions as ``make signoff`` does, then runs ``signoff run
CONFIGURATION --release`` (sign-off command 1.6d) on revision A and then on
revision B, each into a folder of its own: ``build/signoff-release`` and
``build/b/signoff-release``. At a release nothing may be open, and the
``record`` check holds each of the 16 recorded figures within its bound of
``runs/signoff.csv`` (signoff-06).

Revision A's build took about 15 minutes and its release run 96 minutes
(10:17 to 11:53 UTC), beside revision B's build (about 30 minutes).
Revision B's release run took 117 minutes (11:53 to 13:50 UTC). The target
ended with status 0. The project's own checks were not run again in this
run: they passed in signoff-06 on the same layouts (below).

2. Rebuilt layouts
------------------

The clean build gave the same files as signoff-06 (sha256, first 16 digits):

========  ==========================  ====================
Revision  File                        sha256
========  ==========================  ====================
A         ``build/layout/cts.def``     ``9225cb76375c2622``
A         ``build/layout/routed.def``  ``41b872279c2a7d9c``
A         ``build/layout/final.def``   ``9b692368918fceb3``
B         ``build/b/layout/final.def`` ``9c004c780545b6cb``
========  ==========================  ====================

The four committed views of revision B (``views/revision_b``: LEF and the
Liberty of three corners) equal the rebuilt hand-off files byte for byte,
and the ``rebuilt`` check passed for both revisions.

3. Revision A: result
---------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        15 of 15 items passed, 212 s
   PASS  coverage     6 of 6 items passed, 655 s
   PASS  mutants      2 of 2 items passed, 864 s
   PASS  gatesim      22 of 22 items passed, 1135 s
   PASS  electrical   19 of 19 items passed, 1555 s
   PASS  slack        48 of 48 items passed, 1563 s
   PASS  ir           2 of 2 items passed, 1831 s
   PASS  lvs          10 of 10 items passed, 2985 s
   PASS  routing      6 of 6 items passed, 3019 s
   PASS  drc          3 of 3 items passed, 5737 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS uplink_decoder: 31 passed; not applicable: frozen, levels, faults

Excerpt of the run's output; the 34 checks are listed in
``build/signoff-release/report.json``. Every figure equals signoff-06's:
setup +0.329 ns (func, ss_100C_1v60), hold +0.107 ns (func, ff_n40C_1v95),
72,802 cells synthesized, 108,252 placed at 48.53%, 188.97 mW, IR drop
0.468% (8.42 mV), coverage 100% of lines and branches, 28 of 30 mutants and
19 of 20 in control logic, frame interval 7.997 cycles.

4. Revision B: result
---------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  bench        16 of 16 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 789 s
   PASS  frozen       4 of 4 items passed, 949 s
   PASS  coverage     3 of 3 items passed, 1120 s
   PASS  gatesim      24 of 24 items passed, 1204 s
   PASS  electrical   19 of 19 items passed, 1497 s
   PASS  slack        48 of 48 items passed, 1525 s
   PASS  ir           2 of 2 items passed, 1752 s
   PASS  routing      6 of 6 items passed, 3230 s
   PASS  lvs          10 of 10 items passed, 3434 s
   PASS  drc          3 of 3 items passed, 6696 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS uplink_decoder_b: 32 passed; not applicable: levels, faults

Excerpt of the run's output; the 34 checks are listed in
``build/b/signoff-release/report.json``. The frozen checks against revision
A's routed layout: ports, pins, pin_order and outline, 0 changes each.
Every figure equals signoff-06's: setup +0.542 ns (func, ss_100C_1v60), hold
+0.061 ns (ff_n40C_1v95), 80,688 cells synthesized with 25,401 flip-flops,
117,449 placed at 50.50%, 194.98 mW, IR drop 0.468% (8.42 mV), coverage
99.35% of lines and 98.78% of branches, 26 of 30 mutants and 19 of 20 in
control logic, frame interval 7.997 cycles.

5. Own checks
-------------

The project's own checks were not part of this run. In signoff-06, on
layouts equal to these (section 2), they passed on both revisions: floorplan
(A 43.16%, B 45.11%), copy separation and clock ownership (10.88 um for both;
7,888 and 8,744 triples), clock report, scan flush of the routed netlist
(8 chains; 22,833 and 25,401 flops) and the four-state reset run.

6. Release
----------

Release 1.0 is commit ``decb479``. The commits after ``1a1e7d8`` up to it
change only this record, the runs table, the README and the integration
notes. A tag ``v1.0`` was set on that commit in the working copy, but tags do
not travel with the branch, so the project has none. Releases are named by
their commit.
