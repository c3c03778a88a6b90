rev-b-01: revision B, synthesis and floorplan
=============================================

1. Run
------

``make rev-b-synth rev-b-floorplan`` applied ``eco/revision_b.patch`` to a
copy of revision A's sources at commit ``c095518``, synthesized it and built
its floorplan in ``build/b`` with revision A's frozen outline and scripts.
``make rev-b-eco rev-b-routed-checks`` then laid it out through the ECO stage
with the flow of commit ``fe4709f`` (the patch unchanged).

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

3. Layout
---------

The flow's slack at each stage is given below, at the worst mode and corner.

=========================  =====================  ========================
Stage                      Setup / hold (ns)      Other figures
=========================  =====================  ========================
Clock tree                 +0.963 / +0.101
Global routes, repaired    +0.391 / +0.093        4,949 congestion entries
                                                  before repair, 10,345
                                                  after
Routed                     +0.806 / +0.090        0 router DRC markers,
                                                  0 antenna violations,
                                                  7,748,081 um of wire
After the ECO              +0.802 / +0.090        11 cells added, 8 resized
=========================  =====================  ========================

The routed layout is drawn in ``runs/rev-b-01.png``. It holds 115,357 cells at 50.79% utilization by the
project's script (revision A: 47.97% in route-08). The copy-separation check
passed with 8,744 triples at 10.88 um at the closest and no clock cell
serving two copies. At ss_100C_1v60 the ``clk`` trees reach the registers in
5.33 to 6.19 ns, with the copies' means 0.147 ns apart.

4. Sign-off, partial
--------------------

``signoff run signoff/uplink_decoder_b.toml --only frozen,slack,electrical``
read the routed layout against revision A's final DEF of run signoff-04:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 388 s
   PASS  electrical   19 of 19 items passed, 1024 s
   PASS  slack        48 of 48 items passed, 1029 s
   figures: period_ns=12.5 setup_slack_ns=0.82034 hold_slack_ns=0.08475

Ports, pins, pin order and outline are the same as revision A's. Setup is
+0.820 ns and hold +0.085 ns at the worst mode and corner, and every slew
and load is within its limit.

5. Not yet run
--------------

Revision B's full sign-off, the hand-off views and ``make signoff`` from a
clean checkout for both revisions.
