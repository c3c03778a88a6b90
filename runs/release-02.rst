release-02: release bars of both revisions for release 1.1
==========================================================

1. Run
------

A clean clone of commit ``2c11712`` with an empty build folder ran ``make
release`` from 23:17 UTC on 2026-12-21. Revision A's build took 11 minutes
and its hand-off about 10. Its release run was killed by the kernel's
out-of-memory killer at 23:44 UTC, about 5 minutes in, after 10 checks had
passed: run
signoff-08 (a second sign-off process, with its own bench builds) and
revision B's build ran beside it, and free memory fell to 1.5 GB. make was
stopped there. The lesson is the one that the Makefile already states for
two whole sign-offs: a sign-off process needs the machine to itself, with at
most one layout build beside it.

Revision B's build was finished in the same checkout with ``make rev-b-gds
rev-b-synth rev-b-handoff`` (15 minutes). The checkout was then moved to
commit ``ec2b97b``, which changes only ``runs/`` (revision B's figures
renewed in ``runs/signoff.csv`` by run signoff-08, and two records), and
``make release`` was started again at 00:07 UTC on 2026-12-22. The builds
were up to date; the hand-off of each revision, which make always writes
again, was rewritten. The target then ran ``signoff run CONFIGURATION
--release`` (sign-off command 1.6d) on revision A and then on revision B,
into ``build/signoff-release`` and ``build/b/signoff-release``. At a release
nothing may be open, and the ``record`` check holds each of the 16 recorded
figures within its bound of ``runs/signoff.csv``.

Revision A's release run took 49 minutes (00:17 to 01:06 UTC), beside
revision B's hand-off, and revision B's 57 minutes (01:06 to 02:03 UTC). The
target ended at 02:03 UTC, 116 minutes after its second start, with no
error.

2. Rebuilt layouts
------------------

========  ==========================  ====================
Revision  File                        sha256
========  ==========================  ====================
A         ``build/layout/final.def``   ``9b692368918fceb3``
B         ``build/b/layout/final.def`` ``195033e8a1c47cff``
========  ==========================  ====================

Revision A's layout is release 1.0's; revision B's is that of runs power-03,
signoff-07 and signoff-08.

3. Revision A: result
---------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        15 of 15 items passed, 91 s
   PASS  gatesim      22 of 22 items passed, 529 s
   PASS  mutants      2 of 2 items passed, 565 s
   PASS  power        4 of 4 items passed, 709 s
   PASS  slack        48 of 48 items passed, 794 s
   PASS  ir           2 of 2 items passed, 830 s
   PASS  routing      6 of 6 items passed, 1516 s
   PASS  lvs          10 of 10 items passed, 1568 s
   PASS  drc          3 of 3 items passed, 2916 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS uplink_decoder: 31 passed; not applicable: frozen, levels, faults

(Excerpt: 14 of the 34 checks' lines. The other 18 checks passed too, and
levels and faults were not applicable.)
Revision A's figures equal release 1.0's: setup +0.329 ns, hold +0.107 ns,
188.97 mW, 72,802 synthesized cells, 100% of lines and branches covered
(unreachable points excluded with their reasons), 28 of 30 and 19 of 20
mutants caught, each of the recorded figures within its bound of
``runs/signoff.csv``.

4. Revision B: result
---------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 128 s
   PASS  mutants      2 of 2 items passed, 628 s
   PASS  frozen       4 of 4 items passed, 656 s
   PASS  coverage     3 of 3 items passed, 722 s
   PASS  gatesim      24 of 24 items passed, 788 s
   PASS  slack        48 of 48 items passed, 935 s
   PASS  power        4 of 4 items passed, 1128 s
   PASS  ir           2 of 2 items passed, 1236 s
   PASS  routing      6 of 6 items passed, 1648 s
   PASS  lvs          10 of 10 items passed, 2080 s
   PASS  drc          3 of 3 items passed, 3431 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
           note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS uplink_decoder_b: 32 passed; not applicable: levels, faults

(Excerpt: 15 of the 34 checks' lines. The other 17 checks passed too, and
levels and faults were not applicable.)

Revision B's figures are those of run signoff-08: setup +0.476 ns (func,
ss_100C_1v60), hold +0.071 ns (func and shift, ff_n40C_1v95), 170.75 mW on
the workload (goal 175 mW, met; aim 160 mW, missed by 10.75 mW), 80,262
synthesized cells, 99.36% of lines and 98.81% of branches covered, 26 of 30
and 18 of 20 mutants caught. The frozen check found no change in ports,
pins, pin order or outline against revision A's routed layout, and each of
the recorded figures lies within its bound of ``runs/signoff.csv``.

The mutants check names six survivors in revision B's draw: 4 (bit 9 of
copy B stuck at 1 in the vote of a gated sequence counter), 7, 94 and 105
(in the lane receiver's frame-sequence checking: bit 2 of ``run + 1`` stuck
at 0 in ``run_raised``, ``gap_match`` inverted in ``run_added``, ``!clear``
stuck at 1 in ``open_next``), 11 and 17 (revision A's settle counter and
request synchronizer survivors). 4, 7, 94 and 105 are listed in
``signoff/pending``, since the testbench is locked for this release.

5. Own checks
-------------

make release does not run the project's own checks. They passed in run
signoff-07 on the same two layouts: floorplan, copy separation and clock
ownership on the placed and routed layouts, utilization, clock report, scan
flush of the routed netlist and the four-state reset run.

Revision B's own checks were run again during this run, with ``make
rev-b-layout-checks rev-b-routed-checks rev-b-clock-report rev-b-scan-check
rev-b-reset-check`` on run signoff-08's build of the same layout (``final.def``
``195033e8a1c47cff``), from 01:06 UTC, in 2 minutes 16 seconds. All passed:

.. code-block:: text

   CHECK PASS floorplan
   CHECK PASS separation          (placed: 8,826 triples, closest 10.88 um)
   CHECK PASS clock ownership
   CHECK PASS utilization         (44.86% at the floorplan, 47.34% placed, 50.43% routed)
   CHECK PASS separation          (routed)
   CHECK PASS clock ownership     (routed)
   clock report: clk ss_100C_1v60 skew 0.726 ns, insertion 5.096 to 5.822 ns
   clock report: clk ss_100C_1v60 copies' means 0.141 ns apart, skew across copies 0.726 ns
   clock report: worst sink slew 0.190 ns
   CHECK PASS scan chains: 8 chains, 25401 flops (3176, 3175, 3175, 3175, 3175, 3175, 3175, 3175), 2 lockup latches, every pattern out after exactly the chain length, no X
   CHECK PASS reset: 2 netlists, every control output known from reset assertion through 400 cycles after release

(The figures in brackets are taken from the reports' other lines.)

6. Hand-off constraints
-----------------------

After the release runs, the hand-off files of both revisions, written by the
target in this checkout, were timed against the release runs' own timing:

.. code-block:: text

   make handoff-sdc-check SIGNOFF_TIMING_DIR=build/signoff-release/timing
   make rev-b-handoff-sdc-check SIGNOFF_TIMING_DIR=build/b/signoff-release/timing
   make rev-b-handoff-sdc-check-case SIGNOFF_TIMING_DIR=build/b/signoff-release/timing

Each passed in all six mode and corner pairs, with every port's setup and
hold slack within 0.003 ps of sign-off's (186 to 187 ports for setup, 192 to
197 for hold), in 6 minutes for both side by side. Revision B's case with a
5 ps longer ``agg_ready`` budget failed, 5.001 ps apart, as it must.

.. code-block:: text

   CHECK PASS handoff_sdc func ss_100C_1v60: setup 186 ports, largest 0.001 ps at hrdata[13]; hold 194 ports, largest 0.001 ps at agg_data[10]; 0 over 1.0 ps or unmatched
   CHECK PASS handoff_sdc shift ss_100C_1v60: setup 186 ports, largest 0.003 ps at elink_data[10]; hold 195 ports, largest 0.001 ps at agg_data[10]; 0 over 1.0 ps or unmatched
   CHECK FAIL handoff_sdc func ss_100C_1v60: setup 186 ports, largest 5.001 ps at agg_ready; hold 194 ports, largest 0.001 ps at agg_data[10]; 1 over 1.0 ps or unmatched

(Revision B; the last line is the case with the shifted budget.)
