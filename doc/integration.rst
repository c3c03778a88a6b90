.. ============================================================================
.. integration.rst : chip integration datasheet of uplink_decoder
.. ============================================================================

============================================
Integration datasheet of ``uplink_decoder``
============================================

1 Block and views
=================

``uplink_decoder`` is the triple-redundant uplink decoder partition, one
hardened level in sky130hd with eight ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros. The core clock ``clk`` runs at 80 MHz (12.5 ns) and the AHB-Lite clock
``hclk`` at 40 MHz (25 ns). The block is placed in the chip as a hard macro,
with its signal pins on met2 and met3 at the die edge and its supply pins on
met4. The layouts of revisions A, B and B1 of run repair-01 were signed off
in run signoff-11, and the figures below come from that run unless marked.
A ``make signoff`` and a ``make release`` from a clean checkout have not
been run on them. Each release is named by its commit (section 13).

Revision B1 is the revision for the chip: its base layers are revision B's,
and it differs from B in metal alone (section 11).

``make handoff`` writes the views below into ``build/handoff`` from the final
layout, once its GDS is built, ``make rev-b-handoff`` writes revision B's
into ``build/b/handoff``, and ``make rev-b1-handoff`` writes revision B1's
into ``build/b1/handoff``. The abstract and timing views of each revision
are committed under ``views/revision_a``, ``views/revision_b`` and
``views/revision_b1``, and each revision's sign-off compares them with the
rebuilt ones.

=================================== ==================================================
File                                Content
=================================== ==================================================
``uplink_decoder.gds``              Layout with the standard cells and SRAMs merged
``uplink_decoder.lef``              Abstract, every layer up to met4 taken whole
``uplink_decoder_ss_100C_1v60.lib`` Timing model at ss_100C_1v60
``uplink_decoder_tt_025C_1v80.lib`` Timing model at tt_025C_1v80
``uplink_decoder_ff_n40C_1v95.lib`` Timing model at ff_n40C_1v95
``uplink_decoder.v``                Netlist of the final layout, scan chains included
``uplink_decoder_CORNER.spef``      Parasitics of the final layout at each corner
``uplink_decoder_MODE_CORNER.sdc``  Constraints of mode ``func`` or ``shift`` at each
                                    corner, as plain SDC
=================================== ==================================================

The abstract obstructs met1 to met4 over the whole outline apart from the pin
shapes, so the chip routes over the block on met5 only. Each timing model is
written in a session that holds its corner alone. With several corners loaded,
every model would take the slow corner's clock-to-output and hide hold misses
at the top. The models are written from the constraints of mode ``func``
without ``set_driving_cell``, because the model would otherwise count the
driving cell into every input arc. The timing models are characterized on
the layout flow's own extraction, which holds about 6.5% more capacitance
than sign-off's.

The parasitics and constraints are made as sign-off makes them. Each
corner's SPEF is extracted in OpenROAD from the final DEF with the kit's
rules for that corner (the largest wire resistance and capacitance at
ss_100C_1v60, the least at ff_n40C_1v95) and the cut resistances of the
technology LEF, and equals sign-off's file but for its date line. Each SDC
is written in an OpenROAD session that reads only its corner's Liberty and
SPEF, with the project's constraints of its mode. Its port budgets count from
a named register clock pin (``-reference_pin``), the register nearest the
mean clock arrival at that corner, which is the one that sign-off takes. The
files are plain SDC with their units (ns, pF) and on-chip variation stated,
and need no script of the project. Each corner is therefore timed with its
own SDC and SPEF. ``make handoff-sdc-check`` (``make
rev-b-handoff-sdc-check`` for revision B) reads only the hand-off netlist,
SPEF and SDC with the kit's Liberty in a fresh OpenSTA session, for each mode
and corner, and fails if the worst setup or hold slack of any port lies more
than 1 ps from sign-off's. ``make handoff-sdc-check-case`` shows that an
``agg_ready`` budget 5 ps longer fails it. On release 1.1's layouts, against
the timing of run release-02 (``SIGNOFF_TIMING_DIR`` set to that run's
folder), every port of both revisions lay within 0.003 ps of sign-off's in
all six mode and corner pairs, and the 5 ps case failed by 5.001 ps.

The abstract LEF and the three timing models of each revision are committed
under ``views/revision_a`` and ``views/revision_b`` by ``make views`` and
``make rev-b-views``, and each sign-off compares them with the ones that its
build writes (``[[rebuilt]]``), so the views that the chip is built with are
those of the signed layout. The other views are rebuilt by ``make handoff``.

The state of the sign-off is given below.

============================= ==========================================
Check                         Revision A, run signoff-11
============================= ==========================================
Verdict                       ``SIGNOFF PASS``, 30 checks passed
Setup slack, worst            +0.381 ns (func, ss_100C_1v60)
Hold slack, worst             +0.071 ns (func, ff_n40C_1v95)
LVS                           10 of 10 items pass
DRC, kit's deck               0 markers from 236 rules; density not checked
Routing layers                met1 to met4, none on met5
Committed views               equal to the rebuilt ones (4 of 4)
============================= ==========================================

2 Outline and pins
==================

2.1 Outline
-----------

The outline was frozen with the RTL at commit ``18c01d6``, from run
place-06, and is shared by all revisions. The RTL changes made since, in
commits ``9a43763``, ``e1bfbc7`` and ``8d0589d``, are listed with their
reasons in the specification, section 14.1, and left the outline and pins
as they were.
The outline's figures are given below, in um from the die origin at (0, 0).

==================== ============================================ ==========================
Item                 Value                                        Source
==================== ============================================ ==========================
Die                  5043.44 x 1260.32 um (ratio 4.002)           Specification, 14.1
Core                 (10.12, 13.6) to (5033.32, 1253.92)          Specification, 14.1
Core offsets         10.12 west and east, 13.6 south, 6.4 north   Specification, 14.1
Rows                 456                                          Specification, 14.1
SRAM row             y = 445.725 to 843.225, macros unrotated     Specification, 14.2, and
                                                                  the kit's SRAM abstract
SRAM halos           10 um at the sides, 20 um north and south    Specification, 14.2
==================== ============================================ ==========================

2.2 Pins
--------

Every signal pin is 1 um long from the die edge inward, at the least width of
its layer (0.14 um on met2, 0.30 um on met3), and centred on the nearest
routing track. The chip's routes meet the pins at the die edge on their own
layer. The pins are placed by edge as given below, in order from west to east
and from south to north (specification, section 14.4).

====== ====== ================================================ ==============================================
Edge   Layer  Pins                                             Place
====== ====== ================================================ ==============================================
South  met2   ``elink_data[8n+7:8n]``, bit 0 to the west       Lane n under its SRAM pair, 8 pins at
                                                               136.39 um pitch (table below)
South  met2   ``clk``, ``rst_n``                               x = 2517.35 and 2526.09, 10 met2 tracks either
                                                               side of the centre
North  met2   ``agg_data[63:0]`` from bit 0, ``agg_valid``,    67 pins at 10 um pitch centred on
              ``agg_last``, ``agg_ready``                      x = 2521.72, from 2191.67 to 2851.77
West   met3   ``hclk``, ``hresetn``, ``hsel``, ``haddr``,      89 pins at 13.71 um pitch between y = 20
              ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,   and 1240.32, ``hclk`` at 26.86 and
              ``hready``, ``hrdata``, ``hreadyout``,           ``uncorrectable_error`` at 1233.18
              ``hresp``, ``uncorrectable_error``, buses from
              bit 0
East   met3   ``scan_in[7:0]``, ``scan_mode``, ``scan_en``,    18 pins at 67.80 um pitch between y = 20
              ``scan_out[7:0]``, buses from bit 0              and 1240.32, from 54.06 to 1206.66
====== ====== ================================================ ==============================================

The e-link lanes are spread over the width of their SRAM pairs, as given
below.

====== ============ ========================= =========================
Lane   Bits         SRAM pair, x              Pins, x of bit 0 to bit 7
====== ============ ========================= =========================
0      7:0          142.14 to 1233.26         210.45 to 1164.95
1      15:8         1364.82 to 2455.94        1433.13 to 2387.63
2      23:16        2587.50 to 3678.62        2655.81 to 3610.31
3      31:24        3810.18 to 4901.30        3878.49 to 4832.99
====== ============ ========================= =========================

The positions follow from the frozen outline and the SRAM row (specification,
sections 14.1 and 14.2) through the pin placement of the floorplan. The
abstract LEF holds the exact shapes and is the reference for the chip.

3 Supply
========

3.1 Grid
--------

The block has one supply domain, with the nets ``VDD`` and ``VSS``. Its grid
is given below (specification, section 14.5, and the floorplan's grid
settings).

====== ================================================ ========== =========================
Layer  Shapes                                           Width      Pitch
====== ================================================ ========== =========================
met1   Rails along every row                            0.48 um    One row (2.72 um)
met3   Bars from each SRAM ring to the straps, in the   \-         \-
       channels beside the macros
met4   Vertical straps, ``VDD`` and ``VSS`` in turn,    1.6 um     27.14 um for each net,
       joined to every rail they cross                             offset 13.57 um
met5   None                                             \-         \-
====== ================================================ ========== =========================

The met4 straps are the block's supply pins. They run over the full core
height, except across the SRAM row, where they stop at each macro and its halo
(y = 425.725 to 863.225 um). There the supply pins lie only in the channels
between the macros and beyond the ends of the row.

3.2 Connection to the chip
--------------------------

The block has nothing on met5, so the chip's met5 straps can cross it
anywhere. They must be joined by via4 to the block's met4 straps of the same
net wherever they cross them, across the whole block and not only at its
edges. The block's IR-drop figure assumes the supply at every met4 pin shape,
and a grid that joins fewer straps will give more drop than that figure.

3.3 IR drop and power
---------------------

The drop figures and the assumptions behind them are given below.

================================= ============================================ ==============================
Figure                            Value                                        Source
================================= ============================================ ==============================
Static IR-drop limit, each rail   3% of the supply                             Sign-off limits
Static drop, revision A           0.467% on ``VDD`` (8.41 mV), 0.468% on       Run signoff-11
                                  ``VSS`` (8.42 mV)
Supply in the analysis            At every met4 pin shape of the block (331    Run signoff-11
                                  on ``VDD``, 333 on ``VSS``)
SRAM power in the analysis        5 mW each, an estimate                       Sign-off limits
Block power, revision A           174.59 mW, SRAMs 64.69 mW, clock 46.58 mW    Power check, run signoff-11
================================= ============================================ ==============================

The drop covers the block's own grid only. The drop in the chip's grid up to
the block's met4 pins comes on top of it, and the two together must stay
within the 3% limit. The chip's grid therefore has the rest of the 3% at the
block's pins.

4 Clocks
========

``clk`` enters at the south centre and ``hclk`` at the south end of the west
edge. Each clock splits at its pin into one tree per copy (A, B and C) and a
fourth, shared tree for the SRAM clock pins and the scan lockup latches
(specification, sections 8 and 15). The pin drives one root buffer per copy,
so the chip's clock driver and its wire to the pin serve all three copies.
This is a residual risk of the redundancy (specification, section 8). The
four trees of ``clk`` are balanced to one another, and the SRAM clock pins
with the registers.

The timing models give setup, hold and clock-to-output at the clock pins,
with the insertion delay inside them. The mean insertion delay and skew of
each tree are given below, from the clock report of revision A's layout
(``make clock-report`` on the final layout of run repair-01, in run
signoff-11).

====== ======= ================== ================== ==================
Clock  Tree    ss_100C_1v60:      tt_025C_1v80:      ff_n40C_1v95:
               mean, skew (ns)    mean, skew (ns)    mean, skew (ns)
====== ======= ================== ================== ==================
clk    A       5.658, 0.458       3.122, 0.251       2.061, 0.169
clk    B       5.808, 0.451       3.229, 0.225       2.132, 0.140
clk    C       5.677, 0.567       3.101, 0.289       2.045, 0.186
clk    Shared  5.457, 0.168       3.032, 0.102       2.012, 0.064
hclk   A       5.282, 0.028       2.946, 0.019       1.976, 0.014
hclk   B       5.318, 0.013       2.967, 0.010       1.989, 0.008
hclk   C       5.321, 0.055       2.965, 0.038       1.987, 0.029
hclk   Shared  5.405, 0.000       2.983, 0.000       1.989, 0.000
====== ======= ================== ================== ==================

At ss_100C_1v60 the insertion of ``clk`` runs from 5.365 to 6.038 ns, the
mean arrivals of the copies lie 0.150 ns apart, and the skew across the
copies is 0.636 ns. The worst sink slew is 0.216 ns. The chip balances its
own clock tree against these insertion delays, which the timing models
carry.

5 Port budgets
==============

Each budget below is the part of the period taken outside the block in mode
``func``. It is counted from the mean clock arrival at the block's registers,
not from the clock pin (interface, section 2). An input arrives at most that
long after the clock edge, and an output must be valid that long before the
next edge. The minimum on every port is 0 ns. The block was signed off with
every input driven by a ``sky130_fd_sc_hd__buf_2`` and every output driving
20 fF. The budgets are those of the sign-off limits.

========================== ================================================ ===== ======= ===================
Group                      Ports                                            Dir   Clock   Budget outside
========================== ================================================ ===== ======= ===================
E-link lanes               ``elink_data[31:0]``                             in    clk     4.4 ns
Aggregator ready           ``agg_ready``                                    in    clk     5.6 ns
Aggregator beats           ``agg_data[63:0]``, ``agg_valid``, ``agg_last``  out   clk     5.6 ns
Error flag                 ``uncorrectable_error``                          out   clk     6.8 ns
AHB inputs                 ``hresetn``, ``hsel``, ``haddr``, ``htrans``,    in    hclk    12.5 ns
                           ``hwrite``, ``hsize``, ``hwdata``, ``hready``
AHB outputs                ``hrdata``, ``hreadyout``, ``hresp``             out   hclk    12.5 ns
Core reset and scan        ``rst_n``, ``scan_mode``, ``scan_en``,           in    clk     2.5 ns (20%)
                           ``scan_in[7:0]``
Scan outputs               ``scan_out[7:0]``                                out   clk     2.5 ns (20%)
Mode ``shift``             Every port                                       \-    both    10 ns (20% of 50)
========================== ================================================ ===== ======= ===================

The block's constraint files find the register at the mean clock arrival
through a procedure of the sign-off command, so they are read where that
command is installed. ``rst_n`` has a bound of its own (section 6.1).

6 Constraints outside the timing model
======================================

6.1 Reset bound
---------------

``rst_n`` is asserted asynchronously and released through the three reset
synchronizers. In mode ``func`` its release is bounded to 12.5 ns into the
synchronizers, in place of a recovery check against one ``clk`` edge. The
block's constraints give the bound as follows.

.. code-block:: tcl

   set reset_synchronizers [get_pins {u_control.u_reset.u_reset_sync_copy_*.stage*/RESET_B}]
   set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizers
   set_false_path -hold -from [get_ports rst_n]

The timing models leave this bound out, because it ends on pins inside the
block, and the router warns of it when each model is written. It must
therefore be applied at the top level, ending on the block's ``rst_n`` pin.
The whole path from the chip's reset source to the synchronizers must stay
within 12.5 ns. The block's sign-off timed its own part with ``rst_n``
arriving at the pin at its input budget of 2.5 ns (section 5), so the top
level bounds the path to the pin as below (``u_uplink_decoder`` stands for
the block's instance).

.. code-block:: tcl

   set_max_delay 2.5 -ignore_clock_latency -from <reset source> -to [get_pins u_uplink_decoder/rst_n]
   set_false_path -hold -to [get_pins u_uplink_decoder/rst_n]

With ``rst_n`` at 2.5 ns, the block's recovery at the synchronizers had
at least +1.042 ns to spare at ss_100C_1v60, where the worst recovery check
of the block ends on a unit's reset, +5.253 ns at tt_025C_1v80 and
+6.817 ns at ff_n40C_1v95 (revision A, run signoff-11). The slow corner
binds, and 2.5 ns keeps the block's margin.

6.2 Clock crossings
-------------------

``clk`` and ``hclk`` are asynchronous (specification, section 9). Every
crossing between them stays inside the block and passes a per-copy
synchronizer or a register that the handshake holds still. The block bounds
each crossing to half an ``hclk`` period and gives it no hold relation, as
below.

.. code-block:: tcl

   set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
   set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
   set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
   set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

These bounds are checked in the block's sign-off (crossings, 8 of 8 in run
signoff-03) and need no constraint at the top level.

7 Scan
======

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``.
Their figures are given below, from the scan flush of revision A's routed
netlist in run signoff-11.

=========================== ==========================================
Item                        Value
=========================== ==========================================
Flip-flops in the chains    22,749
Chains 0, 1, 3, 4 and 6     2,844 flip-flops each
Chains 2, 5 and 7           2,843 flip-flops each
Lockup latches              2
Shift period                50 ns on ``clk`` and ``hclk``
=========================== ==========================================

Shift is run with ``scan_mode`` and ``scan_en`` at 1. Every clock gate is then
forced on, the reset synchronizers are bypassed, and ``scan_en`` holds every
unit out of reset while the release registers shift (specification, section
9). ``rst_n`` must be held high by the tester during shift. In functional use
``scan_mode`` and ``scan_en`` must be held at 0, and ``scan_out`` carries no
function (interface, section 2). Only the modes ``func`` and ``shift`` are
constrained, so a capture cycle (``scan_en`` low with ``scan_mode`` high) has
not been timed.

The chains are stitched by location after placement. They run copy by copy
(A, B, C, then the cells of no copy) and one clock after the other, in a
serpentine through each copy's bands from south to north, so that a chain
stays in one copy's bands. The two stages of a synchronizer stay next to each
other. A chain changes clock only through a lockup latch, which is clocked at
the port of the launching clock. Every chain ends on a ``clk`` register,
because ``scan_out`` is timed on ``clk`` in mode ``func`` (run route-07). The
order of each chain is given by the netlist of the views.

8 Resets
========

The two reset domains are given below (specification, section 9).

=============== =========== ===================================== ==========================================
Domain          Reset       Assertion                             Release
=============== =========== ===================================== ==========================================
Core (``clk``)  ``rst_n``   Asynchronous, at once                 Through one two-stage synchronizer per
                                                                  copy, then a release register for each
                                                                  unit and copy one edge later
AHB (``hclk``)  ``hresetn`` Drives the AHB domain's reset trees   Synchronous to ``hclk``, timed as an AHB
                            directly                              input (12.5 ns, section 5)
=============== =========== ===================================== ==========================================

Every core unit leaves reset on the same edge, one cycle after the
synchronizers. Only the 63 release registers (21 units, three copies) see the
reset nets that cross the die. Mismatch counting starts 4 cycles after the
release, so an ordinary reset leaves every mismatch counter at 0
(specification, section 8). The core is ready on the eighth ``clk`` edge after
``rst_n`` rises. The frame buffers then write all 512 words of their SRAMs in
256 cycles, and frames that arrive before ``STATUS.BUFFER_READY`` is set are
dropped (specification, section 4.1). While ``rst_n`` is low, ``agg_valid`` is
low and the lanes are ignored.

A pulse of ``hresetn`` must last at least one ``hclk`` cycle. An AHB reset
alone leaves decoding, configuration and counters running.

In mode ``shift``, ``scan_mode`` bypasses the synchronizers, so ``rst_n``
reaches the release registers directly, and ``scan_en`` holds every unit out
of reset.

After shift mode, pulse ``hresetn`` as well as ``rst_n`` on revision A. Shift
loads the AHB slave's registers too, and revision A's slave can be left idle
with its request high, so that its next read waits for ever (specification,
section 16.7). Revision B clears such a request one ``hclk`` cycle later, and
a core reset alone after shift mode serves there.

The first AHB access after each reset is given below (specification, section
9, and interface, section 7).

========================== ====================================================
Event                      First access
========================== ====================================================
``rst_n`` rises            A transfer is taken when its address phase is
                           sampled on the third ``hclk`` edge after the core's
                           ready edge, or later. At the nominal clocks this is
                           the sixth or seventh ``hclk`` edge after ``rst_n``
                           rises, and every earlier transfer ends with ERROR.
``rst_n`` falls            The slave sees the core reset on the third ``hclk``
                           edge. A transfer open on that edge ends with ERROR
                           two cycles later.
``hresetn`` rises          A transfer is accepted in the first cycle after the
                           reset. It completes after at least two wait states,
                           once the handshake of any transfer cut short by the
                           reset is idle.
Both resets                If ``hresetn`` rises first, transfers end with
                           ERROR until the core has left reset.
========================== ====================================================

9 Fill and density
==================

The layout is delivered with standard-cell fill (``sky130_fd_sc_hd__fill_1``,
``fill_2``, ``fill_4`` and ``fill_8``) in the free sites of every row. The fill
holds no decoupling capacitance. No metal fill has been drawn on any layer.

Density rules were not checked. The sign-off DRC of run signoff-03 ran 236
rules of the kit's deck without its density rules, and the inside of the SRAMs
was left to the kit as black boxes. Metal fill over the block and the density
check of the merged layout are left to the chip.

10 SRAM figures on the typical view
===================================

The kit gives the SRAM macro a typical view only (TT, 1.8 V, 25 C). The
figures that rest on it are given below, and each is an estimate.

============================================= ============================================== =============================
Figure                                        Basis                                          Status
============================================= ============================================== =============================
Timing of paths to and from the SRAMs         TT view at every corner, with cell delays      Signed on that basis in run
                                              derated by 0.90 early and 1.10 late in place   signoff-03
                                              of 0.95 and 1.05
Transition at the SRAM address and mask pins  0.75 ns, the constraints' limit, in place of   Reason given in the sign-off
                                              the 0.04 ns of the view                        configuration
Timing models at ss and ff                    TT view of the SRAM in each corner's session   As for the timing above
IR drop                                       SRAM power set by estimate (section 3.3)       Estimate, not from a view
============================================= ============================================== =============================

The figures will change if the kit gains corner views of the macro, and they
are then to be taken again at every corner.

11 Revisions A, B and B1
========================

Revision B adds frame-sequence checking (specification, section 16), and
revision B1 adds the read-only ``REVISION`` register in metal alone on
revision B's base layers (specification, section 16.10). The three
revisions have the same pins, outline, SRAM places and power grid. Revision
B's sign-off checks its ports, pins, pin order and outline against revision
A's routed layout, and revision B1's checks its base layers and clock tree
against revision B's as well. Any revision can therefore be placed in the
same spot of the chip with the same wiring. The differences are given below.

================================================ ========================= ========================================= ==========================
Item                                             Revision A                Revision B and B1                         Source
================================================ ========================= ========================================= ==========================
``LOCK_CFG[15:12]``                              Reads 0                   ``SEQ_MISS_LIMIT``, reset 0               Specification, 16.3
``0x300 + 16n`` to ``0x308 + 16n``               Outside the map, ERROR    ``SEQ_LOST[n]``, ``SEQ_REPEATED[n]`` and  Specification, 10.2 and
                                                                           ``SEQ_OUT_OF_ORDER[n]``, in that order    16.5
``0x01C``                                        Outside the map, ERROR    B: outside the map, ERROR. B1: reads      Specification, 16.10
                                                                           ``0x0000_00B1``
Tag bits 34:32 (``agg_data[34:32]`` of beat 3)   0                         Sequence outcome, bit 34 lost, 33         Specification, 2.6 and
                                                                           repeated, 32 out of order                 16.4
Reset after shift mode                           ``hresetn`` and ``rst_n`` ``rst_n`` alone serves                    Specification, 16.7
Clock gates on registers                         \-                        246 more, per copy, on counters and       Specification, 16.8
                                                                           queue, arrival and holding registers
Spare cells                                      \-                        4,701 in 381 groups at 127 sites          Specification, 16.9
Cells after synthesis                            80,005 (run repair-01)    92,199 (B), 92,687 (B1's RTL)             Synthesis
Flip-flops after synthesis                       22,749 (run repair-01)    25,317                                    Synthesis
Timing models, slack, IR drop, clock figures     Sections 1, 3 and 4       Below (run signoff-11)                    \-
================================================ ========================= ========================================= ==========================

Revisions B and B1 need their own timing models, because their logic and
their layouts differ from revision A's inside the same outline.

Revision B's layout of run repair-01 (``final.def`` ``45ea7eab939aa442``)
reads in run signoff-11: setup +1.022 ns (func, ss_100C_1v60) and hold
+0.043 ns (ff_n40C_1v95); recovery of ``rst_n`` at the synchronizers
+1.314 ns at ss_100C_1v60; IR drop 0.468% (8.42 mV) with the feed of
section 3; 159.67 mW on the workload run. ``clk`` reaches the registers in
5.546 to 6.211 ns at ss_100C_1v60, the copies' means at most 0.087 ns
apart, and ``hclk`` in 5.428 to 5.522 ns. The eight scan chains hold 25,446
flip-flops (six of 3,181 and two of 3,180) with 2 lockup latches. The
frozen checks found no change in ports, pins, pin order or outline against
revision A's routed layout. Its first sign-off failed only the design check,
on the count of bench runs, which the testbench then mended, and the second
sign-off of the same layout gave ``SIGNOFF PASS`` (31 checks).

Revision B1's layout (``final.def`` ``12677072a3acf3da``) is revision B's
with 52 spare cells, tie cells included, wired in metal: the decoder, the four value gates and
the ERROR gate of each copy, and seven buffers for base nets that the
change extends to the three copies (run repair-01). In run signoff-11 it reads setup +1.005 ns on the crossing from
``hclk`` into the response register, hold +0.043 ns, 159.68 mW and IR drop
0.468%, and the frozen checks found no change in ports, pins, pin order,
outline, base layers or clock tree against revision B's layout. The timing
models and abstract in ``views/revision_b1`` were written from this layout
and equal the rebuilt ones.

12 Known weaknesses and open items
==================================

The weaknesses below were found by reasoning or by the runs, and are not
mended. Density (section 9) and the figures that rest on the SRAM's typical
view (section 10) are left open as given there. What the sign-off leaves open
stands in ``signoff/pending``.

12.1 Timing and layout
----------------------

The router's timer reads the slew of some long resistive wires far below
sign-off and OpenROAD on the same parasitics (0.37 against 0.85 ns in run
route-10), and reads setup about 0.3 ns below sign-off on the slow corner's
extraction. The ECO therefore takes the slews from OpenROAD's timer and
mends only the pins over 95% of the limit. Mending with 10% in hand made the
slews worse on a net near a full neighbourhood (run route-10, pass 12), so a
new layout may need that share looked at again.

Hold is left as the ECO routes it: +0.071 ns on revision A and +0.043 ns on
revision B (run signoff-11). The routing gate stands at -0.15 ns of setup on
global routes, where revision B's layout read -0.478 ns until the tag
store's flag was registered (run repair-01).

Revision A's utilization at the floorplan is 44.14% in the frozen outline,
against the required 43% (specification, section 14.1). The repair of the
gated registers on the next edge grew its netlist after the outline was
frozen, and the die area is held by the limits. The miss stands in
``signoff/pending``.

The lane logic forms one cloud at the middle of the die. The routed
pictures of revisions A and B (``doc/layout_routed.png``,
``doc/layout_routed_b.png``) show it on the layouts of run repair-01. The
wire from the ``clk`` pin to the three root buffers is single (section 4).

12.2 Redundancy
---------------

An upset of a gated register that comes less than the enable path's delay
before an edge is rewritten one edge later than in an ungated register
(specification, sections 8 and 16.8.1, and design review, finding P2).

The wires from the ``clk``, ``rst_n`` and ``hresetn`` pins to their per-copy
buffers, and the chip's drivers ahead of them, serve all three copies
(specification, section 8).

Revision A's AHB slave holds a request that shift mode leaves high while it
is idle, and its next read then waits for ever unless ``hresetn`` is pulsed
as well (section 8). Revision B clears such a request. No RTL case of the
testbench starts the slave in that state, and only the gate-level
``core_reset`` run after shift mode reaches it (run rev-b-02).

Revision B draws 159.67 mW on the workload and revision B1 159.68 mW (run
signoff-11, on the layouts of run repair-01). The SRAM ports are still
clocked on every edge, and in run power-01 20.1 mW of the workload power
fell on edges without an access.
A single gate on a port would keep its enable in a latch that is not
triplicated (design review, finding P1), and a port clock voted from three
per-copy gates has not been built.

12.3 Surviving mutants
----------------------

Two mutants of revision A's draw in run signoff-11 survive, and neither
changes a port, so no run of the testbench can catch them. They are given
below.

========================================== ====================================================
Mutant                                     Reason that no run sees it
========================================== ====================================================
Bit 2 of the registers' settle counter     The count runs 0, 5, 2, 7, 4 and starts mismatch
inverted ahead of its adder                counting on the same edge as before. Nothing else
                                           reads it.
Copy C of the request synchronizer stuck   Copies A and B differ from the request only towards
at 0                                       1, after a reset of their own, so the vote never
                                           changes. The synchronizer copies have no mismatch
                                           flag.
========================================== ====================================================

Revision B's draw in run signoff-11 left the same two and a stuck bit in the
vote of a gated sequence counter, which only a set of one copy's bit shows.
The RTL-only run ``copy_upsets`` catches the request synchronizer and the
gated vote by forcing named copies, which sign-off's bench may not do
(``signoff/pending``). The first draw also left the mismatch term of one
lane receiver's gate enable, and the run ``inject_reset`` now catches it.

13 Releases
===========

Each release is named by the commit that holds it, and the project keeps no
tags (run release-01). Release 1.0 delivered both revisions. Release 1.1
keeps revision A's layout of release 1.0 (``final.def``
``9b692368918fceb3``) and lays out revision B again with the per-copy clock
gates of the specification, section 16.8 (``final.def``
``195033e8a1c47cff``). Run power-01 shows where revision B's 194.98 mW went,
the plan was reviewed in section 6 of the design review, and runs power-02
and power-03 are its layouts.

The sign-off runs of each release are given below. Check counts leave out
the record check wherever the run wrote the record.

============ ======= ======================================== =============================================
Run          Release Command and checkout                     Result
============ ======= ======================================== =============================================
signoff-06   1.0     ``make signoff`` from a clean checkout   ``SIGNOFF PASS`` for A (30 checks) and B (31),
                     of ``f626ab7``                           every own check passed on both
release-01   1.0     ``make release`` from a clean checkout   ``SIGNOFF PASS`` under the release bars for A
                     of ``1a1e7d8``, the sources of           (31 checks) and B (32). The own checks were
                     ``f626ab7``                              not run again, and rest on signoff-06.
signoff-07   1.1     ``make signoff SIGNOFF_FLAGS=--record``  ``SIGNOFF PASS`` for A (30 checks). B was cut
                     from a clean checkout of ``c48b0d3``     off by a shutdown with 23 checks passed and no
                                                              verdict. Every own check passed on both.
signoff-08   1.1     Checks that give B's recorded figures,   B's figures in ``runs/signoff.csv`` renewed
                     with ``--only``                          from the same layout, no sign-off
release-02   1.1     ``make release`` on a clean clone of     ``SIGNOFF PASS`` under the release bars for A
                     ``2c11712``, moved to ``ec2b97b``        (31 checks) and B (32). B's own checks were
                                                              run again beside it and passed.
signoff-09   1.1     ``make rev-b-revision-signoff            ``SIGNOFF PASS`` for B (31 checks) with the
                     SIGNOFF_FLAGS=--record`` in the          same figures, every own check of B passed
                     checkout of release-02
============ ======= ======================================== =============================================

The commits after ``1a1e7d8`` up to release 1.0 change only records and
documents. The commits after ``ec2b97b`` change only records, documents, the
routed picture of revision B and the pending list, to which three surviving
mutants of revision B were added.

Release 1.2, which puts spare cells into revision B and adds revision B1,
is not made. The head of the branch also repairs an upset or reset copy of
every gated register on the next edge and gives each copy its own drivers
of ``rst_n`` and ``hresetn``, in all three revisions (run repair-01). Run
signoff-11 ran the sign-off command and the own checks on each revision's
layout of run repair-01 in the working build, one revision at a time.
Revisions A, B and B1 gave ``SIGNOFF PASS`` (30, 31 and 31 checks), revision B in its second run after the first failed only on the count of bench runs, and every own check passed on all three. That floorplan check held revision A to 44.1%; held to the required 43%, revision A's 44.14% is a miss, listed in ``signoff/pending`` (section 12.1). A ``make signoff`` and a ``make release`` from a clean
checkout have not been run on these layouts.

14 Build time and memory
========================

The time and peak memory of each step, measured by ``scripts/peak_memory.py``
in run signoff-11, are given below. The machine has 15 cores and 47 GB.

================================  =======  ==============  ================
Step                              Minutes  Own peak (GB)   Machine peak (GB)
================================  =======  ==============  ================
Revision B sign-off, first        60.3     38.7            43.9
Revision A sign-off               57.8     34.4            40.9
Revision B1 sign-off              65.7     37.3            39.1
Revision B sign-off, second       52.0     38.0            46.3
================================  =======  ==============  ================

The machine peak of revision B's second run includes a CI run beside it,
and came within 1 GB of the machine's memory. The layout builds were not
measured in this run. Run signoff-10 measured
about 9 GB for a layout build and 2.3 GB for a hand-off.

A sign-off process peaks at up to 39 GB, mostly in the kit's DRC deck, so
two sign-offs never run together. ``make signoff`` builds revisions A and B
side by side (about 9 GB each), builds revision B1's metal-only change while
revision A is signed off, and then signs off B and B1 one at a time. From
the steps above it takes about 3.5 hours; a whole run on these
layouts has not been timed.
