signoff-07: make signoff of both revisions from a clean checkout of c48b0d3
===========================================================================

1. Run
------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``c48b0d3`` with an empty build folder, from 19:47 UTC on 2026-12-21. The
commit holds revision B's power recovery (``eco/revision_b_power.patch``,
specification section 16.8), the routing gate at -0.15 ns, revision B's power
goal of 175 mW and revision B's views from the layout of run power-03.
Revision A's sources and the scripts that build its layout are those of
release 1.0 but for the routing gate, which revision A's layout never meets.

The build of revision A took about 35 minutes, and its sign-off command 2
hours, beside revision B's build (about 35 minutes) and a CI run on another
clean checkout (14 minutes). Revision B's sign-off command was started by
hand in the same checkout, with the same command and ``--out
build/signoff-b``, as soon as revision A's DRC was over, so that it could end
within the session; make's own start of it, after revision A's own checks,
was stopped, and make then ran revision B's own checks as usual. make
therefore ended with status 1. A first start of revision B's command beside
revision A's DRC was stopped after 15 minutes, with 5 GB of memory left.

The machine was shut down at 23:17 UTC, 65 minutes into revision B's
sign-off command, while its DRC, LVS and timing checks were still running.
The run's folders were lost with it. **Revision B has no verdict from this
run.** Its figures were renewed in ``runs/signoff.csv`` by run signoff-08,
and release-02 ran the release bars on both revisions.

2. Revision A: result
---------------------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  gatesim      22 of 22 items passed, 1199 s
   PASS  electrical   19 of 19 items passed, 1574 s
   PASS  slack        48 of 48 items passed, 1590 s
   PASS  ir           2 of 2 items passed, 1876 s
   PASS  clocks       16 of 16 items passed, 2796 s
   PASS  lvs          10 of 10 items passed, 3429 s
   PASS  drc          3 of 3 items passed, 6720 s
   SIGNOFF PASS uplink_decoder: 30 passed; not applicable: frozen, levels, faults, record

Every figure equals signoff-06's: setup +0.329 ns (func, ss_100C_1v60), hold
+0.107 ns (func, ff_n40C_1v95), 188.97 mW, IR drop 0.468% (8.42 mV),
7,227,471 um of wire. ``runs/signoff.csv`` was written again with the same
figures. The record check counts as not applicable in a run that writes the
record.

Revision A's clean build gave ``final.def`` ``9b692368918fceb3``, the
release 1.0 layout.

3. Revision A: own checks
-------------------------

All passed: floorplan (43.16%), copy separation and clock ownership on the
placed and routed layouts, utilization, clock report, scan flush of the
routed netlist (8 chains, 22,833 flops, 2 lockup latches) and the four-state
reset run of the synthesized and routed netlists.

4. Revision B: result (interrupted)
-----------------------------------

These lines were copied from the command's console before the shutdown:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  mutants      2 of 2 items passed, 1009 s
   PASS  frozen       4 of 4 items passed, 1403 s
   PASS  gatesim      24 of 24 items passed, 1625 s
   PASS  electrical   19 of 19 items passed, 1997 s
   PASS  slack        48 of 48 items passed, 2027 s
   PASS  power        4 of 4 items passed, 2211 s
   PASS  ir           2 of 2 items passed, 2429 s

The console had also shown lock, design, size, structure, bench (16 of
16), equiv, antenna, coverage, grid, crossings, rtl, placement, macros,
parasitics and corners passed. Not finished at the shutdown, and so not judged by this run:
exceptions, constrained, clocks, sdc, routing, lvs, drc and goals; levels,
faults and record would have been not applicable, as for revision A.

The figures of revision B read from the finished checks are given below.

============================== ==========================================
Figure                         Value
============================== ==========================================
Workload power, tt_025C_1v80   170.75 mW (release 1.0: 194.98 mW; goal
                               175 mW)
Worst setup                    +0.476 ns (func, ss_100C_1v60, ``agg_ready``
                               into ``link_q``); +0.511 ns inside the block
Worst hold                     +0.071 ns (func and shift, ff_n40C_1v95)
Clock gate enables, setup      +1.835 ns at least (locator holding gates);
                               engine arrival gates +2.818 ns
Reset recovery                 +1.992 ns (func, ss_100C_1v60)
IR drop                        0.47% (8.42 mV) on each rail, typical SRAM
                               view
Frozen against revision A      ports, pins, pin order, outline: no change
Committed views                4 of 4 equal to the rebuilt ones
Mutants                        26 of 30 and 18 of 20 in control logic
============================== ==========================================

The one survivor in the new logic is listed in ``signoff/pending``.
Revision B's clean build gave ``final.def`` ``195033e8a1c47cff``, the layout
of run power-03, and its hand-off views equal the committed ones.

5. Revision B: own checks
-------------------------

All passed: floorplan (45.1% target), copy separation and clock ownership on
the placed and routed layouts (8,826 triples, closest copies 10.88 um, the
closest clock cells of two copies 10.88 um apart, among them the new gates),
utilization, clock report, scan flush of the routed netlist (8 chains,
25,401 flops, 2 lockup latches) and the four-state reset run.

The clock report of the routed layout gives ``clk`` at ss_100C_1v60 from
5.096 to 5.822 ns, the copies' means 0.141 ns apart, and the SRAM clock pins
0.211 ns ahead of the registers' mean; the worst sink slew is 0.190 ns.

6. Hand-off constraints
-----------------------

The hand-off SPEF and SDC of revision B were made from this build's final
DEF with the scripts of commit ``2c11712`` and checked against this run's
timing in fresh OpenSTA sessions. Each corner's SPEF equals sign-off's but
for its date line, and every port slack of the six mode and corner pairs lies
within 0.003 ps of sign-off's (186 ports timed for setup, 192 to 195 for
hold). Revision A's layout equals release 1.0's, on which the same check
passed within 0.003 ps.
