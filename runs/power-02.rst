power-02: first layout of the gated revision B, with SRAM port gates
====================================================================

1. What was run
---------------

The first form of the power recovery (specification, section 16.8, before
the review of section 6 of the design review) gated the SRAM ports, the
counters of the registers and the read-modify-write engines' arrival and
queue registers. Revision B was built from it with ``make rev-b-gds`` in a
working copy, and its locked testbench, coverage and mutants were run.

======================================= =====================================
Item                                    Result
======================================= =====================================
Testbench, ``--only design,bench``      16 of 16 runs pass, frame interval
                                        7.997, tag rewrite 72 cycles
Coverage                                3 of 3 items pass
Mutants                                 pass, 26 of 30 and 18 of 20 caught
Synthesis                               79,581 cells, 25,401 flip-flops,
                                        1,031,359 um2
Clock tree                              1,069 gated nets, no clock cell
                                        shared between copies
Global route, after repair              setup -0.317 ns, hold +0.103 ns;
                                        stopped under the -0.100 ns floor
======================================= =====================================

2. What failed
--------------

Routing stopped at the global route, as the flow does when setup misses by
more than 0.1 ns after repair:

.. code-block:: text

   global_route: setup -0.558 ns, hold -0.136 ns
   global_route_repaired: setup -0.317 ns, hold 0.103 ns
   Error: route.tcl, 88 route: setup -0.317 ns and hold 0.103 ns on global routes, under -0.100 ns

The worst path runs in lane 0's read-modify-write engine, from copy A of
``position_q`` through the word select, the SECDED correction and the encoder
into copy B of the frame buffer's ``port0_q``: 11.04 ns of logic and wire at
ss_100C_1v60. Its launch clock arrives at 6.78 ns and its capture clock at
6.04 ns, so 0.74 ns of skew between the copy trees counts against it. The
path has no gate on it. In release 1.0 the same stage reached +0.239 ns.

One mutant in the new module survived: bit 9 of copy B stuck at 1 in the
vote of a sequence counter, ``uld_gated_tmr_reg.sv`` line 72. The testbench
can only reset a whole copy of a unit, so it never sets one copy of a bit
while the other two are clear, and no run sees the vote change.

3. What followed
----------------

The review of the plan (design review, finding P1) showed that a single
clock gate on an SRAM port keeps state outside the SRAMs that is not
triplicated. The SRAM port gates were therefore taken out, and the readout's
pair entries and the locator's holding registers were gated in their place
(run power-03). The power of this layout was not measured, since it did not
reach detailed routing.
