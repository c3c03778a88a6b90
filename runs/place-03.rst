place-03: placement density
===========================

1. Run
------

With the scan chain order mended (place-02), the placement stage ran at three
target densities of the placer on the netlist of 75,854 cells, each on 4
threads. Global routing at the end of each run used the adjustments of the
report script (0.45, 0.35, 0.10 and 0.10 on met1 to met4) to judge
congestion.

2. Results
----------

The table gives the figures of the three runs. Slack is at ss_100C_1v60 with
ideal clocks, 5 % derates and the SDC's uncertainty. An overflowing edge is a
global routing cell edge over its adjusted capacity; in all three runs every
such edge still had free tracks.

=======  ==========  =========  ==========  =========  =========  ===============  =========
Density  HPWL at GP  Buffers    WNS before  WNS after  Hold       Overflowing      Area
                     (repair)   repair      repair     (ideal)    edges (tracks)   (util.)
=======  ==========  =========  ==========  =========  =========  ===============  =========
0.50     4.69 m      10,553     -2.205 ns   +0.513 ns  -0.267 ns  640 (718)        45 %
0.70     4.12 m      9,489      -2.400 ns   +1.149 ns  -0.258 ns  1,935 (2,147)    45 %
0.85     3.92 m      9,074      -2.270 ns   +0.610 ns  -0.225 ns  3,437 (4,289)    45 %
=======  ==========  =========  ==========  =========  =========  ===============  =========

3. Decision
-----------

A density of 0.7 is taken. It gave the best setup slack after repair, and
its overflow, three times that of 0.5, stays within the tracks. 0.85 had the
shortest wires but the most overflow and less slack. The longest paths before
repair were the Chien search's degree update and the scrubber's pointer into
the frame buffer's port 1 request (place-05 lists those of the last netlist).

Hold was not repaired at placement, and no run was routed in detail.
