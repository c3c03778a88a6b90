floorplan-02: lane columns at the SRAM pairs
============================================

1. Run
------

Four floorplans that place each lane's own units (receiver, lane buffer with
its tag store, read-modify-write engine and scrubber) in a column at that
lane's SRAM pair were built from the netlist of route-08 and compared with
route-08's floorplan, whose logic forms one cloud at the middle of the strip.
Each column is a set of fenced regions, one per copy, cut from that copy's
bands, so the separation of the copies is kept. The baseline is build 1 of
repeat-01 (route-08's flow), and tries 2 to 4 and the kept floorplan
(route-09) repaired with 0.35 ns of setup margin from the clock tree on.
The settings of try 4 are kept in ``runs/floorplan-02.patch``, against the
commit that records this run, and its placement is drawn in
``runs/floorplan-02.png``.

=====  =============================================================
Try    Floorplan
=====  =============================================================
1      Columns under each pair only, between the e-link pins and the
       SRAMs' port 0 pins; shared units above the SRAM row
2      SRAM pairs moved together (70 um channels, 40 um ends), which
       leaves a 685 um column at the centre for the shared units;
       lane columns over the full height
3      As 2, and a clock-tree cell that serves several lanes stays in
       the column where the tree builder put it
4      As 3, for every placed clock-tree and reset-tree cell
=====  =============================================================

2. Result
---------

The figures at each stage are given below. Congestion counts the global
router's entries for gcell edges over their adjusted capacity, before and
after repair on the global routes. Slack is at ss_100C_1v60.

=========================  ==========  ==========  ==========  ==========  ==========
Figure                     route-08    Try 1       Try 2       Try 4       route-09
=========================  ==========  ==========  ==========  ==========  ==========
Placed wire (HPWL, mm)     5,497       8,182       6,142       6,176       5,497
Placed WNS, ideal clocks   +1.339      +1.365      +1.510      +1.539      +1.339
Clock skew at ss (ns)      0.348       n/a         1.99        0.446       0.348
Clock tree setup (ns)      +0.153      +0.046      -0.202      +0.447      +0.589
Congestion, global route   1,654       18,507      796         1,723       1,746
Congestion after repair    4,867       n/a         5,718       5,904       4,211
Global route, repaired     -0.003      overflow    -1.862      -0.382      +0.340
=========================  ==========  ==========  ==========  ==========  ==========

Try 1 overflowed in global routing: 3,433 nets had to leave the area west of
x = 3,201 um with the SRAM row, against 2,796 tracks, and 12% of the die
asked for more than its capacity, up to 247% in the channels. The lane
buffer's port 1 logic and every bus between the lanes and the shared units
had to pass the SRAM row through the channels.

Try 2 placed best and had the least congestion, but the clock trees came out
with 1.99 ns of skew. A tree buffer that served several lanes was fenced into
the shared bands at the centre and legalization moved it up to 2 mm from
where the tree builder had put it. Try 3 kept such buffers in place (skew
0.595 ns, +0.542 ns after the tree) and then missed by 2.34 ns on the global
routes: the reset buffers of lane 0 were fenced into lane 0's column, so the
unit release register at the centre drove 0.23 pF over 2 mm with a 2.9 ns
slew.

Try 4 kept every placed tree cell in place. It reached the routing gate at
-0.382 ns, on the bound of ``rst_n`` into the reset synchronizers (12.88 ns
against 12.5), with the worst ``clk`` path at +0.21 ns against +0.340 ns
over all groups for route-09.

3. Decision
-----------

The floorplan of route-08 is kept. Try 4 places with 0.2 ns more slack and
routes with about the same congestion, but it adds 12% of wire, its trees
have 0.1 ns more skew, and the shared control at the centre then drives
every lane's reset tree and settings over up to 2.4 mm. Moving the unit
release registers of the lane units into their columns and the reset
synchronizers next to the ``rst_n`` pin are the next steps for it.
