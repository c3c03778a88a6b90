signoff-05: make signoff of both revisions from a clean checkout of 126436c
===========================================================================

1. Run
------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``126436c`` (the flow of route-10, pass 13) with an empty build folder. It
built revision A from synthesis to the GDS, ECO included, wrote its hand-off
views, and ran the sign-off command and the project's own checks on it while
revision B was built in revision A's floorplan; revision B is signed off
after it. The build of revision A took about 30 minutes, its sign-off
command 1 hour 44 minutes, beside a CI run on a second clean checkout in its
first 12 minutes. Revision B's sign-off is recorded in section 5 once it
ends.

2. Revision A: result
---------------------

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  electrical   19 of 19 items passed, 1672 s
   PASS  slack        48 of 48 items passed, 1678 s
   PASS  ir           2 of 2 items passed, 1882 s
   PASS  lvs          10 of 10 items passed, 3081 s
   PASS  routing      6 of 6 items passed, 3336 s
   PASS  drc          3 of 3 items passed, 6248 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
           note: density was not checked
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uplink_decoder: 30 passed; not applicable: frozen, levels, faults, record

The worst slack of each mode and corner is given below.

======  ============  ============  ============
Mode    Corner        Setup (ns)    Hold (ns)
======  ============  ============  ============
func    ss_100C_1v60  +0.329        +0.341
func    tt_025C_1v80  +3.475        +0.174
func    ff_n40C_1v95  +4.141        +0.107
shift   ss_100C_1v60  +21.174       +0.522
shift   tt_025C_1v80  +22.813       +0.229
shift   ff_n40C_1v95  +23.449       +0.116
======  ============  ============  ============

The worst setup path runs from ``g_lane[1].u_buffer.u_rmw.position_q.copy_b[1]``
to ``g_lane[1].u_buffer.u_frame_buffer.port0_q.copy_c[31]``, and the worst
hold is the removal of ``u_control.u_reset.release_copy_b[18]`` at
``u_bch.u_corrector.mismatch_q.copy_b`` at ff_n40C_1v95. The recovery of
``rst_n`` at the reset synchronizers has +0.750 ns at ss_100C_1v60, +4.824 ns
at tt_025C_1v80 and +6.586 ns at ff_n40C_1v95. The worst slew is 0.510 ns at
an SRAM address pin, and the worst load 23.79 fF at an SRAM output (27.56 fF
allowed). Other figures are given below.

==============================  =========================================
Figure                          Value
==============================  =========================================
Cells placed, area              108,252 cells, 1,422,748 um2, 48.53%
Wire                            7,227,471 um, 1,100,222 vias
Power, workload run             188.97 mW (SRAM 64.69 mW, clock 54.94 mW)
IR drop, VDD / VSS              0.468% (8.42 mV) / 0.468% (8.42 mV)
Coverage, lines / branches      100% / 100%
Mutants caught                  93.3% of all, 95% in control logic
Frame interval                  7.997 cycles
Tag rewrite, worst              72 cycles
==============================  =========================================

3. Revision A: own checks
-------------------------

- Floorplan: pass.
- Copy separation and clock ownership, placed and routed: pass, 7,888
  triples, closest copies 10.88 um, no clock cell serving two copies.
- Utilization: 43.16% at the floorplan, 48.53% routed.
- Clock report: ``clk`` at ss_100C_1v60 reaches the registers in 6.155 to
  6.764 ns; the copies' mean arrivals lie 0.109 ns apart; worst sink slew
  0.198 ns.
- Scan flush of the routed netlist: pass, 8 chains, 22,833 flops (2,855 and
  7 x 2,854), 2 lockup latches.
- Four-state reset run of the synthesized and the routed netlist: pass.

4. Repeatability
----------------

The clean build gave the same ``cts.def`` (sha256 ``9225cb76375c2622``),
``routed.def`` (``41b872279c2a7d9c``) and ``final.def``
(``9b692368918fceb3``) as the working build of route-10 pass 13, which was
built stage by stage from earlier stamps; revision B's ``final.def``
(``5e8f922ecbbe4b5f``) equals the working build's too. The committed views,
written from the working build, equal the rebuilt ones (rebuilt, 4 of 4).

5. Revision B
-------------

Revision B's sign-off ran after revision A's own checks and ended with
``SIGNOFF FAIL uplink_decoder_b (not signed off): 30 passed; failed:
gatesim``. The make target then stopped at the first own check that failed.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed, 3933 s
   PASS  drc          3 of 3 items passed, 7313 s
   FAIL  gatesim      23 of 24 items passed, 2389 s
           fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL 4000000.0 ns cycle 320000: watchdog: run did not finish within 4 ms, after: [13297.9 ns] core reset asserted in traffic
   SIGNOFF FAIL uplink_decoder_b (not signed off): 30 passed; failed: gatesim; not applicable: levels, faults, record

Figures: setup +0.861 ns, hold +0.080 ns, 80,574 cells synthesized with
25,401 flops, 117,424 cells placed, 50.62% routed, 7.54 m of wire,
195.68 mW, IR drop 0.468% (8.42 mV), DRC clean, coverage 99.35% of lines
and 98.78% of branches, mutants 86.7% of all and 95% in control logic.

In run ``core_reset`` the bench asserts the core reset while an AHB read
waits for the core, and waits for that read to end. On revision B's routed
netlist it never ends, under every seed. The synthesized netlist of revision
B passes the same run (123 us of simulated time), as do the RTL and revision
A's routed netlist. The equivalence proof of revision B's netlists passed
(equiv, 6 of 6), but it leaves crossings and glitches unchecked, and the
simulation has no cell delays. The cause is not found. The item stands in
``signoff/pending``.

Later, run rev-b-02 found the cause: the read open across the core reset did
end with ERROR, and the run stopped at a status read after the bench's twenty
cycles of shift mode and a core reset alone, which left the AHB slave idle
with its request high. The reading of the failure above was wrong.

Own checks of revision B: the floorplan check failed one item, ``floorplan
utilization 45.12 % (43 +- 0.5)``. The check holds every floorplan to
revision A's sizing target of 43%, while revision B takes revision A's
frozen outline and its utilization follows from its logic (specification,
section 16). The check has to learn the frozen outline's rule. Because make
stops at the first failure, the routed checks, clock report, scan flush and
reset run of revision B did not run in this make signoff.
