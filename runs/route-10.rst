route-10: each corner's own extraction, npc.2 padding and repair on the routed wires
=====================================================================================

1. Why
------

Run signoff-04 failed electrical on one long net's slew and drc on one npc.2
marker, and the ECO of route-09 left one pin at 0.784 ns against 0.75. Two
causes were read from the reports before this run:

- **Extraction.** The flow extracted every corner with the layout platform's
  one set of nominal rules, while sign-off extracts each corner with the
  kit's own rules (the largest wire resistance and capacitance at
  ss_100C_1v60, the least at ff_n40C_1v95). The flow's SPEF of pass 6 of
  route-09, re-extracted with the kit's maximum rules, read 0.64 ns at the
  pin that sign-off read at 0.784 ns. The net's parasitics then agree with
  sign-off's own (0.312 against 0.318 pF, 1.43 against 1.46 kOhm), so the
  rest, about 20% on a 1 mm wire, lies in the timers' delay calculation.
- **npc.2.** The marker of signoff-04 lies where a ``buf_1`` abuts an
  ``and2_0`` on its left: the two cells' NPC shapes meet in a notch 0.16 um
  wide. ``scripts/npc_pairs.py`` sets every pair of the masters that the
  final layout of signoff-04 places side by side, as legalization abuts them,
  and checks the merged NPC layer for spacing under 0.27 um at the shared
  edge. It finds 12 pairs, each with ``and2_0`` or ``conb_1`` in it (output
  below). The script fails on a DEF with a master that the kit lacks.

  ::

    left sky130_fd_sc_hd__a21boi_0  right sky130_fd_sc_hd__and2_0
    left sky130_fd_sc_hd__a21boi_0  right sky130_fd_sc_hd__conb_1
    left sky130_fd_sc_hd__a222oi_1  right sky130_fd_sc_hd__and2_0
    left sky130_fd_sc_hd__a311oi_1  right sky130_fd_sc_hd__and2_0
    left sky130_fd_sc_hd__a32oi_1  right sky130_fd_sc_hd__and2_0
    left sky130_fd_sc_hd__buf_1  right sky130_fd_sc_hd__and2_0
    left sky130_fd_sc_hd__clkbuf_1  right sky130_fd_sc_hd__and2_0
    left sky130_fd_sc_hd__conb_1  right sky130_fd_sc_hd__a21boi_2
    left sky130_fd_sc_hd__conb_1  right sky130_fd_sc_hd__and3_1
    left sky130_fd_sc_hd__conb_1  right sky130_fd_sc_hd__o21ai_0
    left sky130_fd_sc_hd__o21ai_0  right sky130_fd_sc_hd__and2_0
    left sky130_fd_sc_hd__o21ai_1  right sky130_fd_sc_hd__and2_0

2. Changes
----------

- Every corner is extracted with the kit's rules for it (``max``, ``nom`` and
  ``min`` calibre rules) and the cut resistances of the kit's nominal
  technology LEF, and each mode's scene of a corner times its own SPEF. The
  routed and final stages write one SPEF per corner, and the hand-off takes
  them.
- ``and2_0`` joins ``conb_1`` in the placement padding of one site on both
  sides, in every legalization.
- The ECO's one-pass repairs before routing are replaced by rounds of repair
  on the routed wires, each routed and extracted again and undone if it loses
  (a hook, since the command is the router's own).

3. Passes
---------

All passes ran in a working build, from the same placement and clock tree
(setup +0.513 / hold +0.103 ns at the clock tree). The flow's slack is the
worst over both modes and the three corners, on each corner's own
extraction; "slews over" counts pins over their limit at the slow corner on
that extraction, the held ports free.

==== ====================================================== ================= ======================== ===========
Pass Route and ECO                                          Routed (ns)       After the ECO (ns)       Slews over
==== ====================================================== ================= ======================== ===========
1    ECO as in route-09 pass 6: setup repair, then slew      +0.115 / +0.102   -1.124 / +0.101          not read
     and load with 20% in hand, on the new extraction        134 cells added, 96 resized
2    As 1, slew and load repaired before setup               +0.115 / +0.102   -1.135 / +0.101          not read
3    Global-route repair with no wire over 0.7 mm            stopped at the route gate, -0.451 ns on the global routes
4    As 2, the setup repair allowed more area per step       +0.115 / +0.102   -1.191 / +0.102          not read
5    As 2, every cell held at its size (buffers only)        +0.115 / +0.102   -2.048 / +0.102          not read
6    As 1, 10% in hand                                       +0.115 / +0.102   +0.076 / +0.100          17
7    As 1, repairs on the platform's nominal extraction      +0.115 / +0.102   -0.181 / +0.101          14
8    Rounds on the routed wires, 10% in hand                 +0.115 / +0.102   +0.109 / +0.101          0
9    Rounds on the routed wires, 20% in hand                 +0.115 / +0.102   +0.024 / +0.102          0
==== ====================================================== ================= ======================== ===========

Passes 6 to 9 ran from the routed database of pass 1 on 4 or 6 threads, the
others on 8. The routed wires, 7.22 m, had 13 pins over the slew limit on the
slow corner's extraction before the ECO.

In pass 1 the setup repair made no change and the electrical repair met the
limits with 20% in hand, but the worst path, in lane 1's read-modify-write
engine, went from +2.10 ns to -1.27 ns. The repair had sized a ``nor4_1`` up to
a ``nor4_4``, which no longer fitted among its locked neighbours and was
legalized 100 um away, and then buffered the new long wires with chains of
small buffers. The setup repair after it took every step back (passes 2 and
4). Held at their sizes (pass 5), the cells got buffers instead, whose nets
took detours in the incremental routes, and setup fell further. In passes 6
and 7, the nets that the ECO rerouted left 14 to 17 slews over the limit,
up to 1.25 ns. Rounds on the routed wires (passes 8 and 9) route and extract
after each round and undo a round that loses: both met every slew and load
limit on the slow corner's extraction with setup above 0.

4. Sign-off of passes 8 and 9
-----------------------------

Sign-off's slack and electrical checks (``signoff run --only
slack,electrical``) on the final layouts of passes 8 and 9:

==================== ================= =================
Figure               Pass 8 (10%)      Pass 9 (20%)
==================== ================= =================
Setup, worst (ns)    +0.405            +0.327
Hold, worst (ns)     +0.107            +0.107
Slew over 0.75 ns    3 pins            3 pins
==================== ================= =================

The same three pins failed in both, on one net from a ``buf_8`` to two
buffers 600 and 770 um away: ``load_slew163671/A`` at 0.846 ns,
``antload2/A`` at 0.832 ns and the driver's own output at 0.786 ns. The
router's timer read 0.37 ns at ``load_slew163671/A`` on the flow's own
extraction, whose parasitics for that net agree with sign-off's within 3%
(0.317 against 0.316 pF, 1.07 against 1.10 kOhm). It counts less of a long
resistive wire's load at the driver. OpenROAD's timer, run on the flow's DEF
and SPEF (``scripts/slew_list.tcl``), read the three pins at 0.84, 0.83 and
0.79 ns, as sign-off does. Sign-off read setup 0.2 to 0.4 ns above the
router's reading on the slow corner's extraction (+0.024 and +0.109 ns), so
the routed repair aims at 0 there.

The make build of pass 9, on 8 threads, gave a ``final.def`` equal to the
6-thread run's (sha256 ``1ac607c720a89761``).

5. Nets split by OpenROAD's reading
-----------------------------------

After the rounds of pass 9, the ECO asks OpenROAD's timer for the pins over a
share of the limit and mends their nets, in up to three rounds with a fourth
reading. All ran on 8 threads by ``make gds`` in the working build.

==== ============================================================ ==================================
Pass Mending                                                      Fourth reading (OpenROAD, ns)
==== ============================================================ ==================================
10   buf_8 halfway, 10% in hand                                   not read; round 3 left 2 pins at 1.26
11   buffers and inverters of drive 1 to 4 sized to 8, else       stopped by hand after round 2:
     buf_4 halfway, 10% in hand                                   5 pins, up to 1.24
12   buffers and inverters of drive 1 or 2 with loads within      2 pins at 1.16
     200 um one step up, else buf_8 halfway, 10% in hand
13   as 12, 5% in hand                                            0 pins, after one round
==== ============================================================ ==================================

In every pass the first round mended the net of the three pins that sign-off
had failed. With 10% in hand the first reading also held two pins at 0.68
ns, a ``buf_1`` whose output drives one load 50 um away, under the limit; its
mending loaded the gate before it (``g_lane[1].u_buffer.u_rmw._1678_``), and
the buffers put on that gate's net were legalized up to 140 um away among
locked neighbours, so the net rose to 1.16 to 1.30 ns. Pass 13 keeps 5% in
hand, since OpenROAD's reading equals sign-off's on these parasitics. Its
first reading held only the three pins, its one round split their net with a
``buf_8``, and the second reading held no pin over 0.7125 ns. The flow read
setup +0.024 ns and hold +0.102 ns on the final layout, with no pin over a
limit by the router's timer. Pass 13 is the flow of the commit that adds
this record, signed off from a clean checkout next.
