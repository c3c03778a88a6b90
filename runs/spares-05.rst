spares-05: revision B with its spare cells, routed
==================================================

1. What was run
---------------

``make rev-b-gds`` built revision B from release 1.1's RTL with the spare
cells of the specification, section 16.9: each spare flop takes the reset
of the nearest register of its copy that is clocked straight from ``clk``,
and the SRAM row's periods have a site in each channel and end strip. The
layout is revision B's for release 1.2 and the base of revision B1.

2. Results
----------

The figures below come from the flow's own reports (the router's timer at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold).

==================================  ====================================
Item                                Result
==================================  ====================================
Spare sites, groups, cells          125, 375, 4,875 (42,697 um2)
Sites left out                      112 on SRAMs, 117 with too few registers
Floorplan check                     passed, 4,880 spare items
Utilization at the floorplan        44.86% without spares, 45.55% with
Utilization routed                  51.26% (50.58% without spares)
Scan chains                         8 of 3,222 flops (25,776), 2 lockups
Clock tree estimate, clk at ss      insertion 5.050 to 5.411 ns
Global route, after repair          setup +0.085 ns, hold +0.108 ns
Routed                              setup +0.111 ns, hold +0.091 ns
ECO stage                           setup +0.083 ns, hold +0.100 ns
Router markers, antennas            0, 0
``final.def``                       ``ef76ad25bb734a99``
==================================  ====================================

Half the registers have a group of their copy within 71 um along the axes,
95% within 130 um and 99% within 197 um. The 146 registers beyond 250 um
are mostly the AHB slave's at the west edge, up to 1.1 mm from a group.

3. Not checked here
-------------------

Sign-off of this layout is run signoff-10.
