signoff-06: make signoff of both revisions from a clean checkout of f626ab7
===========================================================================

1. Run
------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``f626ab7`` with an empty build folder, from 02:25 UTC on 2026-12-21. The
commit holds revision B's slave change (run rev-b-02), the floorplan check's
utilization target for each revision, and revision B's views written from
the working build of the same content. Revision A's sources and scripts that
build its layout are those of signoff-05.

The build of revision A took about 25 minutes, and its sign-off command
1 hour 46 minutes, beside revision B's build (about 35 minutes), a sign-off
``--only gatesim`` of revision B's working build (12 minutes) and a CI run on
a third clean checkout (23 minutes, at lower priority).

2. Revision A: result
---------------------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  gatesim      22 of 22 items passed, 1157 s
   PASS  electrical   19 of 19 items passed, 1709 s
   PASS  slack        48 of 48 items passed, 1720 s
   PASS  ir           2 of 2 items passed, 1897 s
   PASS  clocks       16 of 16 items passed, 3081 s
   PASS  lvs          10 of 10 items passed, 3441 s
   PASS  routing      6 of 6 items passed, 3593 s
   PASS  drc          3 of 3 items passed, 6237 s
   SIGNOFF PASS uplink_decoder: 30 passed; not applicable: frozen, levels, faults, record

Every figure equals signoff-05's: setup +0.329 ns (func, ss_100C_1v60), hold
+0.107 ns (func, ff_n40C_1v95), 108,252 cells placed at 48.53%, 7,227,471 um
of wire, 188.97 mW, IR drop 0.468% (8.42 mV), coverage 100% of lines and
branches, mutants 93.3% of all and 95% in control logic. ``runs/signoff.csv``
was written again with the same figures.

3. Revision A: own checks
-------------------------

All passed:

- Floorplan, at 43.16% against revision A's 43%.
- Copy separation and clock ownership, placed and routed: 7,888 triples,
  closest copies 10.88 um, no clock cell serving two copies.
- Clock report: ``clk`` at ss_100C_1v60 reaches the registers in 6.155 to
  6.764 ns, the copies' means 0.109 ns apart; worst sink slew 0.198 ns.
- Scan flush of the routed netlist: 8 chains, 22,833 flops (2,855 and
  7 x 2,854), 2 lockup latches.
- Four-state reset run of the synthesized and the routed netlist.

4. Repeatability
----------------

Revision A's clean build gave the same ``cts.def`` (sha256
``9225cb76375c2622``), ``routed.def`` (``41b872279c2a7d9c``) and
``final.def`` (``9b692368918fceb3``) as signoff-05. Revision B's clean build
gave the same ``final.def`` (``9c004c780545b6cb``) as the working build of
run rev-b-02, and the four views of ``views/revision_b`` equal the rebuilt
ones byte for byte.

5. Revision B: result
---------------------

Revision B's sign-off ran after revision A's own checks, from about 04:41
UTC, and took about 2 hours 9 minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  bench        16 of 16 items passed, 226 s
   PASS  frozen       4 of 4 items passed
   PASS  gatesim      24 of 24 items passed, 1389 s
   PASS  electrical   19 of 19 items passed, 1660 s
   PASS  slack        48 of 48 items passed, 1704 s
   PASS  ir           2 of 2 items passed, 1978 s
   PASS  clocks       16 of 16 items passed, 2925 s
   PASS  routing      6 of 6 items passed, 3637 s
   PASS  lvs          10 of 10 items passed, 3816 s
   PASS  drc          3 of 3 items passed, 7433 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
           note: density was not checked
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uplink_decoder_b: 31 passed; not applicable: levels, faults, record

The frozen checks found 0 changes in ports, pins, pin order and outline
against revision A's routed layout. The gate-level ``core_reset`` run that
failed in signoff-05 passed from every seed on the routed netlist.

======  ============  ============  ============
Mode    Corner        Setup (ns)    Hold (ns)
======  ============  ============  ============
func    ss_100C_1v60  +0.542        +0.314
func    tt_025C_1v80  +3.752        +0.148
func    ff_n40C_1v95  +4.412        +0.061
shift   ss_100C_1v60  +21.500       +0.351
shift   tt_025C_1v80  +22.978       +0.148
shift   ff_n40C_1v95  +23.565       +0.061
======  ============  ============  ============

==============================  =========================================
Figure                          Value
==============================  =========================================
Cells synthesized               80,688, 25,401 flip-flops
Cells placed, area              117,449 cells, 1,545,744 um2, 50.50%
Wire                            7,738,865 um, 1,198,462 vias
Power, workload run             194.98 mW (SRAM 64.70 mW, clock 57.88 mW)
IR drop, VDD / VSS              0.468% (8.42 mV)
Worst slew, worst load          0.553 ns (0.75), 20.7 fF (27.56)
Recovery, ``func``, ss          +1.073 ns
Coverage, lines / branches      99.35% / 98.78%
Mutants caught                  86.7% of all, 95% in control logic
Frame interval                  7.997 cycles
Tag rewrite, worst              72 cycles
==============================  =========================================

6. Revision B: own checks
-------------------------

All passed:

- Floorplan, at 45.11% against revision B's 45.1%.
- Copy separation and clock ownership, placed and routed: 8,744 triples,
  closest copies 10.88 um, no clock cell serving two copies.
- Clock report: ``clk`` at ss_100C_1v60 reaches the registers in 5.897 to
  6.724 ns, the copies' means 0.244 ns apart; ``hclk`` in 5.685 to
  5.763 ns; worst sink slew 0.196 ns.
- Scan flush of the routed netlist: 8 chains, 25,401 flops (3,176 and
  7 x 3,175), 2 lockup latches.
- Four-state reset run of the synthesized and the routed netlist.

The whole ``make signoff`` took 264 minutes and ended with status 0.
``runs/signoff.csv`` holds both revisions' figures of this run. The release
run (``signoff run --release`` on both configurations) was not part of this
run: it compares its figures with this record, and run release-01 made it on
the same sources.
