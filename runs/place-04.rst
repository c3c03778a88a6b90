place-04: region guides for lane receivers and registers
========================================================

1. Run
------

Without guides the placer drew the lane receivers, engines and scrubbers
towards the middle of the strip (lane 0's receiver about 1.8 mm from the west
edge, its pins under the first SRAM pair), and the registers about 1.2 mm
east of the AHB-Lite pins. Inclusive regions were tried on the netlist of
72,497 cells at density 0.7: a strip of 100 um along the south edge under
each SRAM pair for that lane's receiver, and a region for u_control at the
west end.

A region takes its whole area from the other cells. A first try with full
lane columns (receivers, engines and scrubbers south, tag stores north)
stopped at once:

.. code-block:: text

   [ERROR GPL-0301] Utilization 590.070 % exceeds 100% in region top-level.

2. Results
----------

The table compares the variants on the same netlist. The receivers moved
under their pairs in all guided runs (mean x of 919, 2224, 2939 and 4118 um
for lanes 0 to 3 with receiver guides alone, against 1818, 1998, 2548 and
3173 um without).

===============================  ==========  =========  ====================================
Guides                           HPWL at GP  WNS after  Global route
                                             repair
===============================  ==========  =========  ====================================
none                             4.42 m      +1.461 ns  1,841 edges over (1,974 tracks)
receivers                        5.89 m      +1.736 ns  12,024 edges over (23,707 tracks)
receivers, control at west end   4.85 m      +1.658 ns  19 % of the die over, 2,024 % peak
receivers, wider control         4.73 m      +1.274 ns  41 % of the die over, 2,339 % peak
===============================  ==========  =========  ====================================

The control region of the west end alone (about 125 um wide) overflowed
there. Widened to half of the first SRAM, north and south of it, it pushed
the registers' logic round the SRAM and overflowed at its corner.

3. Decision
-----------

No guides are used. Every guide cost wire length and routing room, and
timing was met without them. The registers' 10,000 cells take events from
all four lanes, which holds them east of the AHB-Lite slave; the slave itself
lies at the west end unguided (mean x 287 um). The receivers' input paths
meet their 4.4 ns budget from where they are.
