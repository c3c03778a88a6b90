eco-01: output port buffers on the routed layout of route-05
============================================================

1. Run
------

Sign-off of route-05 passed slack in both modes at all three corners and
failed one electrical item, a port that meets logic with no buffer between:

.. code-block:: text

   fail port_buffers: 17 ports meet logic with no buffer or pad between: agg_data[10], agg_data[22], agg_data[23], agg_data[25], agg_data[26] and 12 more

The ECO stage (``make eco``, ``flow/eco.tcl``) put a buffer behind each of
these ports on the routed database of route-05 and routed only the nets it
touched. It took 2 minutes on 8 threads, extraction and reports included.
KLayout then wrote the GDS in 2 minutes, and the routed picture was drawn
again from the new DEF.

The routing stage now writes ``routed.odb``, ``routed.def``, ``routed.v``
and ``routed.spef``, and the ECO stage reads them and writes the ``final``
views that the GDS, the pictures, the checks and sign-off take. The route-05
views were copied to both ``routed.*`` and ``route05_final.*`` before the
run. The clock tree and routing scripts changed after route-05, so make ran
with the routing stamp held (``make eco -o build/stamps/route``) to avoid
redoing both stages. A first pass also took outputs whose buffer fed logic
beside the port (agg_data[0], agg_data[51] and agg_valid), which sign-off
passes, and buffered 20. It was run again with the driver alone as the test,
and only the second pass is reported here.

2. Cause
--------

The 17 ports are agg_data bits 9, 10, 22, 23, 25 to 36 and 38. Each is
driven by its triple's majority voter in ``u_readout`` (a maj3_4), which also
feeds one gate of the readback logic (a22oi, a221oi, o22ai or o22a). The
synthesized netlist already has the voter on the port, and placement does
not buffer ports. Repair puts an inverter pair or a buffer behind most
outputs in passing, and in route-05 92 of the 109 outputs were driven by a
buffer or an inverter, which sign-off accepts. The other 17 were never split.

route-04 buffered every port in the clock tree stage. route-05 buffered
inputs alone, because no output had failed in route-03, so nothing held the
outputs any more. The placed database of route-05 already had the voter on
each of the 17 ports, so no buffer of placement was removed by later repair,
as the record of route-05 supposed.

3. Fix
------

The ECO stage finds the outputs by query: a port is taken when its driver is
neither a buffer nor an inverter, and tie cells are left out. It reads the
route-05 database and its SPEF, removes the fill and opens an incremental
global route. A sky130_fd_sc_hd__buf_4 is inserted at each port's pin to
drive the port alone, so the voter keeps the long wire and its readback
load, and the buffer is set dont_touch. The buf_4 takes the 20 fF load at a
port slew of 0.11 ns at ss. Every other cell is locked for detailed
placement and set back to PLACED after it, and the wires of both nets of each
buffer are destroyed before the incremental route is closed. Detailed
routing, the antenna check, fill and the supply connections follow. The
stage stops with an error if an output is still unbuffered.

For the next full run, the clock tree stage buffers outputs as well. Each
output whose driver is neither a buffer nor an inverter gets a buf_4 at its
pin under dont_touch, and every port driver that stands is set dont_touch
too, so that repair on the global routes cannot take it out. On the placed
database of route-05, in a session that wrote nothing, this buffered 54
outputs and left none unbuffered.

4. Reports
----------

.. code-block:: text

   eco_start: setup 0.325 ns, hold 0.077 ns
   eco: 17 outputs got a buffer
   eco: 0 cells joined their copy's bands
   total displacement        281.4 u
   max displacement           16.6 u
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 8 antenna violations.
   [INFO GRT-0302] Inserted 8 jumpers for 8 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: 0 antenna violations after detailed route
   final: setup 0.325 ns, hold 0.077 ns
   GDS: build/layout/final.gds top uplink_decoder, 256 masters, 872 pin shapes drawn, 5043.44 x 1260.32 um

The four shorts on met1 after the first round were cleared in the second.
The new buffers stand in the sixth row from the core's top edge, under the
agg_data pins, between x = 2,282 and 2,571 um. Timing at the start is read
on the route-05 SPEF, and at the end on a new extraction.

5. Results
----------

The table compares route-05 with the layout after the ECO. Flow timing is
over both modes and all three corners on the platform's extraction rules.

=================================  =====================  =====================
Figure                             route-05               eco-01
=================================  =====================  =====================
Setup WNS (flow)                   +0.325 ns              +0.325 ns
Hold WNS (flow)                    +0.077 ns              +0.077 ns
Setup, worst of the 17 ports (ss)  +4.29 ns               +3.97 ns
Hold, worst of the 17 ports (ff)   +0.14 ns               +0.21 ns
Router DRC markers                 0                      0
Antenna violations                 0                      0
Total wire length                  6,719,041 um           6,719,661 um
Vias                               1,053,571              1,053,667
Cells (no fill)                    99,815                 99,832
Utilization                        46.96 %                46.97 %
Closest copies                     10.88 um               10.88 um
Sign-off setup / hold              +0.446 / +0.073 ns     +0.446 / +0.073 ns
Sign-off output hold (ff)          +0.367 ns              +0.426 ns
Sign-off electrical items          18 of 19               19 of 19
=================================  =====================  =====================

The route-05 SPEF read +0.077 ns of hold in the ECO session, where the
routing stage had reported +0.079 ns on its own extraction. The
copy-separation check on the new DEF measured 7,822 triples and 26,342
per-copy cells (2,876 of them in reset trees), with no pair under 10 um.

6. Sign-off of slack and electrical rules
-----------------------------------------

The sign-off command's slack and electrical checks ran on the new DEF in
24 minutes, with their own extraction:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1407 s
           note: 160 listed macro pins are held to the SDC's limits in place of their own
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        48 of 48 items passed, 1412 s
           note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8 are estimates: the timing views are typical only
   figures: period_ns=12.5 setup_slack_ns=0.4459 hold_slack_ns=0.072664

The port item now reads "0 ports meet logic with no buffer or pad between".
The worst setup and hold ends are those of route-05, and the worst output
setup is still 2.179 ns to uncorrectable_error at ss. The worst output hold
rose from 0.367 to 0.426 ns at ff (agg_data[31], one of the buffered ports).

7. Open items
-------------

- The clock tree stage now buffers 54 outputs on the route-05 placement
  besides the 54 inputs. route-04, which buffered 125 ports, saw congestion
  rise on its first global route with the cause not separated, so the next
  full run should be watched for it.
- The layout has not been run through the kit's DRC or LVS decks, and the
  open items of route-05 remain.
