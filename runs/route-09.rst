route-09: setup margin, timing ECO and long wires
=================================================

1. Run
------

The netlist of route-08 was laid out in route-08's floorplan in a working
build, with setup repaired to 0.35 ns in hand from the clock tree on and hold
repair kept from taking that margin (specification, section 15). The routed
layout was then taken through the ECO stage and through sign-off's slack and
electrical checks (``make slack-signoff``). Four passes differed only in the
last stages.

==== ========================================================================
Pass Routing and ECO stage
==== ========================================================================
1    ECO repairs setup, then hold to a 0.10 ns margin, then slews
2    ECO repairs setup only; slews on the global routes with 20% in hand
3    As 2, with slews on the global routes repaired with 40% in hand
4    As 2, with no wire over 1 mm left unbuffered on the global routes
5    As 4, and the ECO repairs slews with 40% and loads with 20% in hand
6    As 4, and the ECO repairs slews with 20% and loads with 20% in hand
==== ========================================================================

2. Result
---------

The flow's slack is at the worst mode and corner on its own extraction, and
sign-off's comes from ``signoff run --only slack,electrical``.

==============================  =========  =========  =========  =========  =========
Figure                          route-08   Pass 1     Pass 2     Pass 3     Pass 4
==============================  =========  =========  =========  =========  =========
Clock tree, setup (ns)          +0.153     +0.589     +0.589     +0.589     +0.589
Global routes repaired (ns)     -0.003     +0.340     +0.340     -0.009     +0.131
Routed, setup / hold (ns)       +0.007     +0.410     +0.410     +0.081     +0.487
                                / +0.088   / +0.092   / +0.092   / +0.106   / +0.108
After the ECO, setup / hold     +0.007     -0.378     +0.410     +0.053     +0.487
                                / +0.092   / +0.143   / +0.019   / +0.107   / +0.108
Sign-off setup / hold (ns)      +0.124     +0.265     +0.573     not run    see
                                / +0.081   / +0.127   / +0.070              signoff-04
Sign-off slews over the limit   0          3          3          not run    see
                                                                            signoff-04
==============================  =========  =========  =========  =========  =========

The margin alone took the routed layout from +0.007 ns to +0.410 ns in the
flow, and sign-off read +0.573 ns (pass 2). The flow's area grew by less than
0.5%.

In a first version of pass 1, the ECO's hold repair added 2,403 cells, and
sign-off read 0.85 ns of slew at three pins. An electrical repair after it
(pass 1 as listed) added buffers that legalization could place only far from
their nets among the locked cells, and setup fell to -0.378 ns with slews of
1.21 ns. Hold is therefore left as routed, at +0.070 ns at sign-off.

The three slews of passes 1 and 2 are on one net, from a ``clkbuf_16`` to
the three copies of bit 19 of the registers' unit-mismatch flags, 1,563 um
long. The global routes gave it 0.48 ns at the driver and under 0.6 ns at the
loads, and sign-off read 0.846 ns at the loads. A 40% slew margin on the
global routes (pass 3) cost 0.36 ns of setup, while a 1 mm limit on unbuffered
wire (pass 4) added 621 buffers in 527 nets and routed at +0.487 ns. Pass 4 is
the flow of commit ``27c992a``, signed off from a clean checkout in
signoff-04, and pass 6 that of the commit after it.

Sign-off of pass 4 read +0.559 ns setup and +0.103 ns hold, with the same
net at 0.790 ns of slew on four pins and one SRAM output
(``g_lane[1].u_buffer.u_sram_odd.u_macro/dout0[12]``) at 32.78 fF against
its 27.56 fF. The flow's extraction had met both. An electrical repair in the
ECO with 40% of the slew limit in hand (pass 5) buffered 1,211 nets and read
-3.293 ns of setup in the flow. With 20% of the slew limit and 20% of the
load limit in hand (pass 6) it added 19 buffers and resized 21 cells, and the
flow read +0.484 / +0.112 ns. Sign-off of pass 6 read +0.564 ns setup and
+0.103 ns hold, with the load and the four pins mended and one pin left over
the limit, the input of a buffer that the repair put on that net, at
0.784 ns against 0.75. That pin stands in ``signoff/pending``. The flow's
extraction reads long wires about 30% faster than sign-off's, which is the
cause to mend next.

The ECO's setup repair, limited to sizing and buffering, changed no cell in
passes 2, 4 and 6, where 23 endpoints were under the margin by 2.7 ns in all.
