power-01: where revision B's workload power goes
================================================

1. Input
--------

Release 1.0's revision B draws 194.98 mW on the sustained four-lane workload
at tt_025C_1v80. The figure and every table below come from the power check
of run release-01 (``signoff run --release`` on revision B, whose layout
equals signoff-06's, ``final.def`` ``9c004c780545b6cb``): its per-instance
table ``power/instances.tsv``, its register and clock-cell lists
``power/clocks.log``, and the per-pin toggle rates of its gate-level workload
run ``activity/activity.tcl``.

``make rev-b-power-breakdown POWER_RUN=FOLDER`` regenerates the tables from
such a folder. ``scripts/power_split.tcl`` computes each register's power
again with every pin but the clock held still, which leaves the clock pin's
share. ``scripts/power_breakdown.py`` sorts every instance by unit (the units
of the size table, specification section 13) and by class. A clock cell's
power is shared among the units by the clock pin capacitance of the registers
and SRAM pins below it. Repair buffers without a unit name take the unit of
the cell that drives them. The totals equal the sign-off figures to 0.01 mW.

2. By class
-----------

The breakdown by class is given below, in mW.

=================================== ======== ========= ======== =======
Class                               Internal Switching Leakage  Total
=================================== ======== ========= ======== =======
Clock tree cells and wires          27.34    30.54     \-       57.88
Flip-flop clock pins                49.62    \-        \-       49.62
Flip-flop data, internal            2.71     \-        \-       2.71
Flip-flop outputs                   \-       2.67      \-       2.67
Combinational and repair cells      4.36     13.04     \-       17.40
SRAM, from the macro's Liberty      24.55    0.07      \-       24.62
SRAM, estimate of the limits        40.00    \-        \-       40.00
Leakage, every cell                 \-       \-        0.08     0.08
Total                                                           194.98
=================================== ======== ========= ======== =======

The specification's limits add 5 mW to each SRAM (the figure that the IR-drop
limit takes), so 40 mW of the SRAM share is fixed. The macro's typical view
charges 9.59 pJ on every clock edge of each port, whether the port is
selected or not, and nothing else of note: 24.55 mW is the clocks of 16
ports at 80 MHz. Clock edges therefore make up 132 of the 155 mW that the
design can change (clock tree 57.88, flip-flop clock pins 49.62, SRAM clock
pins 24.55).

3. By unit
----------

The table below gives each unit's flip-flops, how many of them see every
clock edge (free), and its power in mW. Held is the share of the flip-flops'
clock pin power spent on edges where the flop keeps its value, from the
toggle rates of the workload. Tree held is the clock tree power weighted the
same way.

============================= ====== ===== ===== ====== ====== ===== ====== ===== =========
Unit                          Flops  Free  Tree  FF clk FF rest Logic Total Held  Tree held
============================= ====== ===== ===== ====== ====== ===== ====== ===== =========
Lane receivers                2,412  2,412 9.04  9.09   2.19   4.39  24.71  79.4% 7.28
Frame buffers with tag stores 14,100 1,812 21.20 8.09   1.91   6.34  37.54  88.7% 19.36
Read-modify-write engines     1,536  1,536 4.75  5.80   0.19   1.05  11.79  97.2% 4.61
Scrubbers                     168    168   0.54  0.63   0.10   1.09  2.36   87.4% 0.47
Locator                       714    714   2.08  2.69   0.17   0.56  5.50   94.9% 1.97
Chien search                  384    3     0.80  0.83   0.17   2.01  3.82   82.6% 0.66
Corrector                     120    120   0.41  0.45   0.03   0.15  1.04   94.1% 0.39
Readout                       1,947  1,947 5.81  7.35   0.60   1.17  14.93  92.8% 5.39
Registers                     3,690  3,690 10.91 13.85  0.02   0.03  24.81  99.9% 10.90
AHB slave                     198    198   0.60  0.33   0.00   0.01  0.95   99.2% 0.59
Core resets and top level     132    132   0.40  0.50   0.00   0.60  1.49   100%  0.40
SRAM macros                   \-     \-    1.33  \-     \-     64.62 66.03  \-    \-
============================= ====== ===== ===== ====== ====== ===== ====== ===== =========

Of the 25,401 flip-flops, 10,752 are tag entries behind their per-entry
gates and 1,536 are the frame buffers' capture registers, also gated, with
the Chien search's registers. The other 12,727 see every edge. Their clock
pins cost 3.7 µW each and their share of the tree about 2.9 µW, and most of
them hold: the registers' 3,690 flops change on 0.1% of edges. The tag
entries cost 12.33 mW of tree for 0.64 mW of clock pins, since their 768
gates are clocked on every edge.

4. By register group
--------------------

The register groups with the largest clock power in hold cycles are given
below, in mW. Held mW is the clock pin and tree power of the group's edges
on which its flops keep their values.

============================= ====== ===== ===== ====== ====== ========
Group                         Flops  Free  Tree  FF clk Held   Held mW
============================= ====== ===== ===== ====== ====== ========
Lane counters                 1,344  1,344 3.89  5.07   99.9%  8.95
Sequence counters             576    576   1.64  2.17   100%   3.82
Vote-mismatch counters        1,056  1,056 3.11  3.99   100%   7.10
Other registers of the map    714    714   2.27  2.62   99.6%  4.87
Engine arrival                468    468   1.40  1.77   94.0%  2.98
Engine queue (head, tail)     864    864   2.60  3.26   99.2%  5.81
Readout arrival data          780    780   2.40  2.94   91.2%  4.88
Readout pair entries          624    624   1.80  2.35   96.1%  3.99
Tag entries                   10,752 0     12.33 0.64   99.1%  12.85
Port 0 request                516    516   1.74  1.95   78.6%  2.89
Injection arrival             396    396   1.26  1.49   100%   2.75
Locator holding               372    372   1.05  1.40   99.1%  2.43
============================= ====== ===== ===== ====== ====== ========

5. SRAM ports
-------------

Every port of every macro is clocked on all 80 million edges a second. The
table below gives the share of edges on which each port is selected (chip
select low), from the workload's toggle rates. On the other edges the port is
clocked without an access, at 1.534 mW a port for all edges.

====== ================ ================ ================ ================
Lane   Even, port 0     Even, port 1     Odd, port 0      Odd, port 1
====== ================ ================ ================ ================
0      18.4%            18.9%            16.5%            18.9%
1      18.7%            18.9%            16.2%            18.9%
2      18.0%            18.9%            16.4%            18.8%
3      18.4%            18.9%            16.6%            18.9%
====== ================ ================ ================ ================

Port 0 carries the lane writer's four words a frame per macro, the engine's
reads and writes and the scrubber's write-backs. Port 1 carries the readout's
four pair reads a frame and the scrubber's reads. About 81% of the 16 ports'
clock power, 20 mW, is spent on edges without an access.

6. What follows
---------------

The clock edges that change nothing are the reason for the power recovery of
revision B (specification, section 16.8): SRAM ports clocked only for an
access, and per-copy clock gates on the counters of the registers and on the
read-modify-write engines' arrival and queue registers. The register groups
named there spend 28.7 mW of clock power on edges where they hold (19.9 mW
in the counters, 8.8 mW in the engines), and the SRAM ports 20.1 mW on edges
without an access, against the 20 mW that the target of 175 mW asks for.

Not analysed here: the power at other corners, and leakage, which is 0.08 mW
at tt_025C_1v80.
