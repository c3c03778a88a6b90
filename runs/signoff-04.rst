signoff-04: make signoff from a clean checkout of 27c992a
=========================================================

1. Run
------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``27c992a`` with an empty build folder, an empty ``HOME`` and only
``/usr/local/bin``, ``/usr/bin`` and ``/bin`` on the path. It built every
stage from synthesis to the GDS, ECO included (the flow of route-09, pass
4), ran the sign-off command and then the project's own checks. The build
took about 20 minutes and the sign-off command 1 hour 56 minutes, beside a
second clean build of the same commit (repeat-02), CI runs and other layout
work on 15 cores.

2. Result
---------

The sign-off command passed 27 checks and failed two, drc and electrical.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 1960 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst u_control.u_regs.unit_mismatch_q.copy_c[19]$_DFF_PN0_/D 0.7896 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_lane[1].u_buffer.u_sram_odd.u_macro/dout0[12] 32.78 fF (at most 27.56)
           fail capacitance/func/tt_025C_1v80: 1 pins over; worst g_lane[1].u_buffer.u_sram_odd.u_macro/dout0[12] 30.29 fF (at most 27.56)
   PASS  slack        48 of 48 items passed, 1971 s
   PASS  ir           2 of 2 items passed, 2157 s
   PASS  lvs          10 of 10 items passed, 3851 s
   FAIL  drc          3 of 4 items passed, 6952 s
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1295.44, 194.61) in uplink_decoder
           note: density was not checked
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL uplink_decoder (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

The electrical items repeat in shift mode. The worst slack of each mode and
corner is given below.

======  ============  ============  ============
Mode    Corner        Setup (ns)    Hold (ns)
======  ============  ============  ============
func    ss_100C_1v60  +0.559        +0.318
func    tt_025C_1v80  +3.602        +0.171
func    ff_n40C_1v95  +4.301        +0.103
shift   ss_100C_1v60  +22.203       +0.572
shift   tt_025C_1v80  +23.219       +0.247
shift   ff_n40C_1v95  +23.578       +0.115
======  ============  ============  ============

The worst setup path runs from ``g_lane[1].u_buffer.u_rmw.state_q.copy_b[0]``
to ``g_lane[1].u_buffer.u_frame_buffer.mismatch_q.copy_c``, and the worst
hold is the removal of ``release_copy_b[8]`` at a read-modify-write counter
at ff_n40C_1v95. Other figures of the run are given below.

==============================  =========================================
Figure                          Value
==============================  =========================================
Cells placed, area              105,630 cells, 1,396,752 um2, 48.11%
Wire                            7,048,131 um, 1,094,261 vias
Power, workload run             186.66 mW (SRAM 64.68 mW, clock 52.65 mW)
IR drop, VDD / VSS              0.467% (8.41 mV) / 0.468% (8.42 mV)
Clock arrival at ss, clk        6.434 ns mean, skew 0.836 ns
Clock slew at tt                125 ps at most
Coverage, lines / branches      100% / 100%
Mutants caught                  93.3% of all, 95% in control logic
Frame interval                  7.997 cycles
==============================  =========================================

3. Own checks
-------------

The project's checks that ``make signoff`` runs after the sign-off command
gave the results below, in the order run.

- Floorplan: pass (layers, utilization, macros, scan, keep-outs, pins,
  bands).
- Copy separation and clock ownership, placed and routed: pass, 7,888
  triples, closest copies 10.88 um, no clock cell serving two copies.
- Utilization: 43.16% at the floorplan, 48.11% routed.
- Clock report: ``clk`` at ss_100C_1v60 reaches the registers in 6.095 to
  6.905 ns (trees A/B/C/shared means 6.414/6.507/6.486/6.246 ns, the copies'
  means 0.093 ns apart); ``hclk`` in 6.121 to 6.267 ns.
- Scan flush: fail. The check read the synthesized netlist, which has no
  chains, because the Makefile's ``NETLIST`` had become the layout scripts'
  synthesized netlist (mended in commit ``9b1eb98``). The four-state reset
  run was then not reached.

Run by hand on this build's routed netlist with the corrected arguments, the
scan flush passed (8 chains, 22,833 flip-flops, 2 lockup latches, every
pattern out after exactly the chain length, no X) and so did the reset run
(every control output known from reset assertion through 400 cycles after
release). Those two runs are not part of ``make signoff``.

4. Causes and fixes
-------------------

The slews and the load are the misses of route-09's pass 4, which the flow's
extraction had met. The electrical repair in the ECO of commit ``fe4709f``
mends the load and the four pins and leaves one pin at 0.784 ns (route-09,
pass 6), which stands in ``signoff/pending``.

The npc.2 marker lies at the top edge of an ``and2_0``
(``u_control.u_regs._11199_``) under an ``and2_2`` in the row above
(``_07449_``), whose nitride poly cut shapes are the likely pair; the shapes
were not looked at in the layout. The placement padding that the flow gives
``conb_1`` does not cover that pair. It stands in ``signoff/pending``;
a swap of the ``and2_0`` for an ``and2_1`` in the ECO stage is the fix to
try.

The sign-off command's record check wrote the run's 16 main figures to
``runs/signoff.csv``, so the next run is compared with them.
