signoff-08: revision B's recorded figures renewed from the layout of release 1.1
================================================================================

1. Run
------

The figures of revision B in ``runs/signoff.csv`` were release 1.0's
(194.98 mW among them), and run signoff-07, which was to renew them, was cut
off by the machine's shutdown before its end. This run renews them from the
same layout, so that the release bars' ``record`` check compares revision B
with its own figures.

Revision B was built with ``make rev-b-gds rev-b-synth`` in a working
checkout of commit ``2c11712`` whose changes were documents only, from an
empty build folder, in 12 minutes from 23:22 UTC on 2026-12-21. Its
``final.def`` is ``195033e8a1c47cff``, the layout of runs power-03 and
signoff-07. The sign-off command then ran every check that gives a recorded
figure, with ``--record``:

.. code-block:: text

   signoff run signoff/uplink_decoder_b.toml --only bench,size,placement,routing,parasitics,power,slack,exceptions,constrained,sdc,corners,goals --record -j 8 --out build/signoff-08

It took 20 minutes (23:35 to 23:55 UTC). A run with ``--only`` is no
sign-off.

2. Result
---------

.. code-block:: text

   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        16 of 16 items passed, 81 s
   PASS  placement    4 of 4 items passed, 106 s
   PASS  power        4 of 4 items passed, 493 s
   PASS  parasitics   3 of 3 items passed, 576 s
   PASS  corners      12 of 12 items passed, 578 s
   PASS  slack        48 of 48 items passed, 578 s
   PASS  exceptions   3 of 3 items passed, 1065 s
   PASS  constrained  19 of 19 items passed, 1066 s
   PASS  sdc          23 of 23 items passed, 1066 s
   PASS  routing      6 of 6 items passed, 1201 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL uplink_decoder_b (not signed off): 12 passed; not applicable: record; not run: 21 checks

3. Figures written
------------------

========================== ============== ==============
Figure                     release 1.0    this run
========================== ============== ==============
``power_mw``               194.977        170.753
``setup_slack_ns``         0.542421       0.476382
``hold_slack_ns``          0.060526       0.071346
``synth_cells``            80,688         80,262
``cell_area_um2``          1,545,740      1,541,570
``wire_length_um``         7,738,860      7,827,750
``timed_endpoints``        129,672        130,164
========================== ============== ==============

The other nine figures (frame interval 7.997 cycles, tag refresh 72 cycles,
die and core area, aspect ratio, period, maximum delays, exceptions and
excepted endpoints) are unchanged. The power splits into SRAM 64.69 mW,
clock 53.40 mW, sequential 35.23 mW, combinational 17.43 mW and leakage
0.08 mW; 117,612 cells are placed, 50.43% of the area beside the SRAMs.
Setup is worst in func at ss_100C_1v60 and hold in both modes at
ff_n40C_1v95, as in signoff-07.
