signoff-11: revisions A, B and B1 on the layouts of run repair-01
=================================================================

1. What was run
---------------

The sign-off command with ``--record`` and the own checks (``make
revision-signoff``, ``make rev-b-revision-signoff`` and ``make
rev-b1-revision-signoff``, each under ``scripts/peak_memory.py``) ran on the
layouts of run repair-01 in the working build, one revision at a time:

==========================  =======================  ===========================
Part                        Commit                   Layout (``final.def``)
==========================  =======================  ===========================
B, first                    ``f342a5d``              ``45ea7eab939aa442``
A                           ``807333b``              ``d6806b0db8c4b2a6``
B1                          ``bb1aba1``              ``12677072a3acf3da``
B, second                   ``6196466``              ``45ea7eab939aa442``
==========================  =======================  ===========================

The commits between them change the testbench and its list of runs in
``design.json``, documents, records, the pending list and the metal-only
stage. Synthesis ran again on the changed ``design.json`` and gave the same
netlists, so no layout of A or B was built again. A ``make signoff`` from a
clean checkout was not run.

2. Verdicts
-----------

.. code-block:: text

   revision A
   N/A   frozen       the configuration freezes nothing
   PASS  bench        15 of 15 items passed, 154 s
   PASS  mutants      2 of 2 items passed
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS uplink_decoder: 30 passed; not applicable: frozen, levels, faults, record

   revision B, first
   FAIL  design       13 of 14 items passed, 3 s
           fail bench/runs: 13 runs (at most 12)
   PASS  frozen       4 of 4 items passed, 636 s
   SIGNOFF FAIL uplink_decoder_b (not signed off): 30 passed; failed: design; not applicable: levels, faults, record

   revision B1
   PASS  frozen       6 of 6 items passed, 752 s
   PASS  mutants      2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   SIGNOFF PASS uplink_decoder_b1: 31 passed; not applicable: levels, faults, record

   revision B, second
   PASS  design       14 of 14 items passed, 3 s
   PASS  mutants      2 of 2 items passed, 577 s
   SIGNOFF PASS uplink_decoder_b: 31 passed; not applicable: levels, faults, record

(Excerpts.) Revision B1's frozen check found no change in ports, pins, pin
order, outline, base layers or clock tree against revision B's layout.
Revision B's first run failed only its design check: the run
``inject_repair`` of run repair-01 was a thirteenth bench run, and the
sign-off allows 12. Its two cases moved into ``inject_reset`` (commit
``d0f2fb6``), and revision B was signed off again on the same layout: the
second run passed, and its mutant check caught the lane receiver's mutant
that the first draw left (20 of 20 in control logic).

3. Figures
----------

====================================  ====================  ====================  ====================
Figure                                A                     B                     B1
====================================  ====================  ====================  ====================
Setup, worst (func, ss_100C_1v60)     +0.381 ns             +1.022 ns             +1.005 ns
Hold, worst (ff_n40C_1v95)            +0.071 ns             +0.043 ns             +0.043 ns
Recovery, worst (ss_100C_1v60)        +1.042 ns             +1.314 ns             +1.314 ns
Workload power (tt_025C_1v80)         174.59 mW             159.67 mW             159.68 mW
IR drop, worst rail                   0.468% (8.42 mV)      0.468% (8.42 mV)      0.468% (8.42 mV)
Coverage, lines and branches          100%, 100%            99.36%, 98.79%        99.36%, 98.79%
Mutants, all and control              28 of 30, 20 of 20    27 of 30, 20 of 20    27 of 30, 20 of 20
Scan chains                           22,749 flops,         25,446 flops,         25,446 flops,
                                      2 lockup latches      2 lockup latches      2 lockup latches
``clk`` insertion at ss_100C_1v60     5.365 to 6.038 ns     5.546 to 6.211 ns     5.546 to 6.211 ns
====================================  ====================  ====================  ====================

Every own check passed on A and B: floorplan (44.14% and 45.97% against
44.1% and 46.0%), separation with reset ownership (10.88 um closest, 7,860
and 10,365 triples, no reset-tree cell serving two copies), clock ownership,
scan, reset from X and the clock report. The same own checks passed on B1.
The hand-off SDC check (``make handoff-sdc-check`` with each revision's
sign-off timing) passed for A, B and B1, every port within 0.003 ps of
sign-off in both modes and at every corner.

4. Memory and time
------------------

================================  =======  ==============  ================
Step                              Minutes  Own peak (GB)   Machine peak (GB)
================================  =======  ==============  ================
Revision B sign-off, first        60.3     38.7            43.9
Revision A sign-off               57.8     34.4            40.9
Revision B1 sign-off              65.7     37.3            39.1
Revision B sign-off, second       52.0     38.0            46.3
================================  =======  ==============  ================

The machine peak includes the builds, simulator runs and checks that ran
beside each sign-off (the revision B1 stage, CI, hand-off SDC checks). A CI
run beside revision B's second sign-off brought the machine within 1 GB of
its 47 GB.

5. Not run
----------

``make release`` and ``make signoff`` from a clean checkout were not run on
these layouts.
