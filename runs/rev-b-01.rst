rev-b-01: revision B, synthesis and floorplan
=============================================

1. Run
------

``make rev-b-synth rev-b-floorplan`` applied ``eco/revision_b.patch`` to a
copy of revision A's sources at commit ``c095518``, synthesized it and built
its floorplan in ``build/b`` with revision A's frozen outline and scripts.

2. Result
---------

Synthesis of revision B against revision A (route-08) is given below by unit.

=========================  =================  =================  ===================
Unit                       Cells A / B        Flip-flops A / B   Area um2 A / B
=========================  =================  =================  ===================
Lane receivers             7,464 / 9,103      2,052 / 2,412      90,245 / 107,653
Frame buffers              32,652 / 35,848    12,540 / 14,100    476,332 / 531,875
Read-modify-write engines  6,456 / 6,676      1,536 / 1,536      74,694 / 75,974
Scrubbers                  1,870 / 1,756      168 / 168          16,203 / 15,888
Locator                    3,431 / 3,446      714 / 714          36,317 / 36,506
Chien search               3,142 / 3,177      384 / 384          29,451 / 29,671
Corrector                  542 / 554          120 / 120          5,970 / 5,923
Readout                    5,736 / 6,020      1,923 / 1,947      77,636 / 78,114
Registers                  10,437 / 12,918    3,066 / 3,690      126,520 / 157,735
AHB slave                  640 / 620          198 / 198          7,268 / 7,406
Core resets                364 / 388          132 / 132          4,432 / 4,507
Top level                  68 / 68            0 / 0              400 / 445
Standard cells             72,802 / 80,574    22,833 / 25,401    945,468 / 1,051,697
=========================  =================  =================  ===================

Revision B adds 2,568 flip-flops (11.2%), 12 more than the estimate of the
specification's section 16.6, and 106,229 um2 of standard cells. The
project's utilization script reads 45.12% at the floorplan (80,574 cells,
1,210,681 um2 with scan flip-flops, 74,971 um2 of taps, 1,525,700 um2 of
SRAM in a core of 6,230,375 um2), against 43.16% for revision A.

The die area and every pin of the floorplan DEF equal those of revision A's
floorplan built from commit ``27c992a``. The SRAMs stand where revision A has
them.

3. Not yet run
--------------

Placement, clock trees, routing, the ECO stage and revision B's sign-off.
