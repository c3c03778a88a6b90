route-03: first routed layout
=============================

1. Run
------

The routing stage ran again on the clock tree of route-02, with detailed
routing allowed from -0.10 ns of setup on global routes. Global routing,
repair and the antenna step gave the same figures as in route-02. The stage
took 5 minutes on 8 threads (global routing 32 s, repair 3 minutes, detailed
routing 50 s), and KLayout wrote the GDS in 2 minutes.

2. Reports
----------

.. code-block:: text

   [INFO GRT-9010] 1164 gcell edges exceed the adjusted capacity by 1213 tracks; all have free tracks.
   [INFO GRT-9010] 7317 gcell edges exceed the adjusted capacity by 8290 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   final: setup 0.132 ns, hold 0.089 ns
   GDS: build/layout/final.gds top uplink_decoder, 253 masters, 872 pin shapes drawn, 5043.44 x 1260.32 um

No gcell edge was over its raw capacity at any point. Detailed routing
reached no violation in its seventh round and kept none after the antenna
cure (939 jumpers and 66 diodes over the whole stage). Timing is read from
the platform's extraction rules, with both modes at all three corners.

3. Results
----------

The table compares the first routed layout (route-01) with this one.

=============================  =====================  =====================
Figure                         route-01               route-03
=============================  =====================  =====================
Setup WNS, func at ss          +0.239 ns              +0.132 ns
Hold WNS (worst mode, corner)  +0.075 ns              +0.089 ns (ff)
TNS                            0                      0
Router DRC markers             1,100 (supply cuts)    0
Antenna violations             0                      0
Signal wire length             6.74 m                 6.73 m
met1 / met2 / met3 / met4      2.10 / 2.01 / 1.71 /   2.11 / 1.98 / 1.69 /
                               0.92 m                 0.94 m
Vias                           1,037,751              1,054,535
Utilization                    47 %                   47.07 %
=============================  =====================  =====================

The worst hold slack by scene was +0.46 ns (func, ss), +0.19 ns (func, tt),
+0.09 ns (func, ff), +0.47, +0.19 and +0.09 ns in shift mode. The worst
setup end is in the clk group at ss (+0.13 ns).

The clock report of the routed layout (late arrivals, derates included)
follows.

======  ==============  =====================  ==========  ================
Clock   Corner          Register insertion     Skew        SRAM mean less
                        (min to max, mean)                 register mean
======  ==============  =====================  ==========  ================
clk     ss_100C_1v60    5.953 to 6.676, 6.326  0.885 ns    -0.152 ns
clk     tt_025C_1v80    3.376 to 3.808, 3.618  0.502 ns    -0.089 ns
clk     ff_n40C_1v95    2.311 to 2.615, 2.486  0.356 ns    -0.064 ns
hclk    ss_100C_1v60    5.934 to 6.037, 6.008  0.103 ns    n/a
hclk    tt_025C_1v80    3.329 to 3.392, 3.372  0.064 ns    n/a
hclk    ff_n40C_1v95    2.244 to 2.289, 2.275  0.045 ns    n/a
======  ==============  =====================  ==========  ================

The skew of clk includes the SRAM pins. The worst sink slew over all
corners is 0.198 ns (an SRAM clock pin at ss).

The copy-separation check on the routed DEF measured 7,822 triples and
26,563 per-copy cells (3,097 of them in reset trees), with the closest copies
10.88 um apart and no pair under 10 um.

4. Open items
-------------

- The clock tree widened in routing: clk's spread of register arrivals at ss
  grew from 0.35 ns on placement estimates to 0.72 ns, the SRAM pins now come
  0.15 ns before the register mean, and hclk's registers 0.32 ns before
  clk's. Hold still holds in shift mode, but sign-off's check of registers on
  port paths (300 ps of the mean) is not yet run.
- Hold repair on the global routes added 1,153 buffers to pad ends that met
  hold by less than the 0.1 ns margin.
- The per-copy reset chains (route-02) leave the recovery checks with little
  slack.
- The GDS was not run through the kit's DRC or LVS decks, and the supply drop
  was not analysed.
