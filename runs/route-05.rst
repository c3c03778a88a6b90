route-05: routed layout with the held nets repaired
===================================================

1. Run
------

``make route`` ran every stage from the floorplan on, with the changes of
route-04 and a buffer behind each input port that met logic (54 of them).
The clock tree stage took about 6 minutes and the routing stage about 10
(repair on global routes 4, detailed routing 2), on 8 threads, beside other
jobs on the machine. KLayout wrote
the GDS in 2 minutes.

2. Reports
----------

.. code-block:: text

   cts: 54 inputs got a buffer
   cts: 4 sky130_fd_sc_hd__clkdlybuf4s50_2 at hclk, 0.321 ns short of clk
   cts: 2 sky130_fd_sc_hd__clkbuf_2 at hclk, 0.000 ns short of clk
   cts: setup 0.988 ns, hold 0.101 ns
   [INFO GRT-9010] 4077 gcell edges exceed the adjusted capacity by 4445 tracks; all have free tracks.
   global_route: setup -0.393 ns, hold -0.025 ns
   [INFO RSZ-0034] Found 493 slew violations.
   [INFO RSZ-0032] Inserted 1056 hold buffers.
   [INFO GRT-9010] 9447 gcell edges exceed the adjusted capacity by 11984 tracks; all have free tracks.
   global_route_repaired: setup 0.084 ns, hold 0.096 ns
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 antenna violations after detailed route
   final: setup 0.325 ns, hold 0.079 ns

No gcell edge was over its raw capacity. The report of slew and load with
scan_en and scan_mode free is empty on the extracted layout.

3. Results
----------

The table compares route-03, the first routed layout, with this one. Timing
is the flow's own, on the platform's extraction rules, over both modes and
all three corners.

=============================  =====================  =====================
Figure                         route-03               route-05
=============================  =====================  =====================
Setup WNS, func at ss          +0.132 ns              +0.325 ns
Hold WNS (ff)                  +0.089 ns              +0.079 ns
TNS                            0                      0
Held-net slew violations       not reported           0
Router DRC markers             0                      0
Antenna violations             0                      0
Signal wire length             6.73 m                 6.72 m
met1 / met2 / met3 / met4      2.11 / 1.98 / 1.69 /   2.20 / 2.08 / 1.58 /
                               0.94 m                 0.86 m
Vias                           1,054,535              1,053,571
Cells (no fill)                99,903                 99,815
Utilization                    47.07 %                46.96 %
=============================  =====================  =====================

The worst hold slack by scene was +0.35 ns (ss), +0.17 ns (tt) and
+0.08 ns (ff) in both modes, the worst setup +0.32 ns (func, ss).

The clock report of the routed layout follows (late arrivals, derates
included; the skew of clk includes the SRAM pins).

======  ==============  =====================  ==========  ================
Clock   Corner          Register insertion     Skew        SRAM mean less
                        (min to max, mean)                 register mean
======  ==============  =====================  ==========  ================
clk     ss_100C_1v60    5.879 to 6.619, 6.229  0.884 ns    -0.157 ns
clk     tt_025C_1v80    3.331 to 3.771, 3.559  0.499 ns    -0.092 ns
clk     ff_n40C_1v95    2.280 to 2.586, 2.445  0.362 ns    -0.067 ns
hclk    ss_100C_1v60    5.917 to 5.983, 5.976  0.066 ns    n/a
hclk    tt_025C_1v80    3.318 to 3.359, 3.352  0.041 ns    n/a
hclk    ff_n40C_1v95    2.237 to 2.266, 2.261  0.029 ns    n/a
======  ==============  =====================  ==========  ================

The worst sink slew over all corners is 0.196 ns, at an SRAM clock pin at ss.

The copy-separation check on the routed DEF measured 7,822 triples and
26,342 per-copy cells (2,876 of them in reset trees), with the closest copies
10.88 um apart and no pair under 10 um. The GDS holds 256 masters, and 872
pin shapes of the block were drawn on the metal datatype.

4. Sign-off of slack and electrical rules
-----------------------------------------

The sign-off command's slack and electrical checks ran on the routed DEF in
22 minutes, with their own extraction:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 1301 s
           fail port_buffers: 17 ports meet logic with no buffer or pad between: agg_data[10], agg_data[22], agg_data[23], agg_data[25], agg_data[26] and 12 more
   PASS  slack        48 of 48 items passed, 1305 s
   figures: period_ns=12.5 setup_slack_ns=0.4459 hold_slack_ns=0.072664

Every slew, capacitance and fan-out item passed, so the repair of the held
nets closed the 962 slew faults of route-03. The unbuffered ports are now
outputs: their buffers from placement were taken out by later repairs, and
this run buffered inputs alone. The clock tree stage should put a buffer
under dont_touch at every port, outputs included, as route-04 did.

5. Open items
-------------

- 17 output ports without a buffer (section 4).

- clk's register arrivals spread over 0.74 ns at ss once routed, against
  0.35 ns on placement estimates, and the SRAM pins come 0.16 ns early.
  Sign-off's check of registers on port paths is not yet run.
- Hold repair on global routes adds about 1,050 buffers for ends under the
  0.1 ns margin, and the held-net repair about 450 more. Gcell edges over
  the adjusted capacity rose to 9,447, all with free tracks.
- The per-copy reset chains (route-02) remain.
- The GDS was not run through the kit's DRC or LVS decks, and the supply drop
  was not analysed.
