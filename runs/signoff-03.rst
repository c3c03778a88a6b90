signoff-03: full sign-off of route-08
=====================================

1. Run
------

The sign-off command ran in full with ``--record`` (``signoff run
signoff/uplink_decoder.toml --record``) on the layout of route-08, in the
working build of commit ``c8d8119``: one clock tree per copy, the unit resets
held by ``scan_en`` in shift mode, and an empty pending list. Ten minutes into
the run the bench was restructured (commit ``44e3021``, one initial block per
run, no coverage pragma), and the checks that built the bench after that read
the new version. Both versions run the same cases. The run took about 1 hour 56 minutes on
15 cores, at first beside a CI run.

2. Results
----------

The table lists every check in the order of the report.

============  ======  ========================================================
Check         Result  Note
============  ======  ========================================================
lock          PASS    2 of 2
design        PASS    14 of 14
size          PASS    2 of 2, 72,802 cells
structure     PASS    7 of 7
placement     PASS    4 of 4
equiv         PASS    6 of 6
rtl           PASS    6 of 6
bench         PASS    15 of 15, frame interval 7.997 cycles
coverage      PASS    3 of 3
antenna       PASS    1 of 1
crossings     PASS    8 of 8
gatesim       PASS    22 of 22
mutants       PASS    2 of 2
grid          PASS    7 of 7
power         PASS    4 of 4, 186.3 mW
macros        PASS    7 of 7
parasitics    PASS    3 of 3
electrical    PASS    19 of 19
slack         PASS    48 of 48, setup +0.124 ns, hold +0.081 ns
corners       PASS    12 of 12
ir            PASS    2 of 2, 0.467 % on VDD (8.41 mV), 0.468 % on VSS (8.42 mV)
lvs           PASS    10 of 10
exceptions    PASS    3 of 3
constrained   PASS    19 of 19
clocks        PASS    16 of 16
sdc           PASS    23 of 23
routing       PASS    6 of 6
drc           PASS    3 of 3, 236 rules of the kit's deck, no marker
goals         PASS    4 of 4
record        N/A     15 figures written to ``runs/signoff.csv``
============  ======  ========================================================

The worst slack of each mode and corner follows (register paths, then port
paths where smaller).

======  ============  ============  ============
Mode    Corner        Setup (ns)    Hold (ns)
======  ============  ============  ============
func    ss_100C_1v60  +0.124        +0.477
func    tt_025C_1v80  +3.558        +0.184
func    ff_n40C_1v95  +4.739        +0.081
shift   ss_100C_1v60  +22.174       +0.477
shift   tt_025C_1v80  +23.201       +0.184
shift   ff_n40C_1v95  +23.561       +0.081
======  ============  ============  ============

.. code-block:: text

   PASS  slack        48 of 48 items passed, 3215 s
   PASS  drc          3 of 3 items passed, 6942 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
           note: density was not checked
   figures: bench_frame_interval_cycles=7.997 synth_cells=72802 die_area_um2=6.3563e+06 core_area_um2=6.2304e+06 cell_area_um2=1.3881e+06 wire_length_um=6.919e+06 power_mw=186.28 period_ns=12.5 setup_slack_ns=0.12396 hold_slack_ns=0.081122 timed_endpoints=1.1683e+05 exceptions=10 excepted_endpoints=844 max_delays_ns=12.5 die_aspect_ratio=4.0017
   SIGNOFF PASS uplink_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3. Notes
--------

The worst setup path runs from a read-modify-write engine's position register
of one copy to the scrubber of the same lane through the voters, at the slow
corner. The margin is 1% of the period, against +0.871 ns with one clock tree
for all copies in signoff-02: separate trees give paths between copies no
common clock path. Hold is tightest from ``haddr`` into the AHB slave at the
fast corner.

Not checked here: metal density (the kit's density rules were not asked
for), the inside of the SRAM macros (the kit's black boxes), and the SRAMs'
timing and power beyond their typical view. This run was made in the working
build, not from a clean checkout. The clean ``make signoff`` of this flow has
not been run, and runs of the same commit have placed differently before
(route-07 and signoff-02).
