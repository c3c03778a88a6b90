signoff-01: first full sign-off of revision A
=============================================

1. Run
------

The sign-off command ran in full (``signoff run
signoff/uplink_decoder.toml``) on a clean copy of commit ``71bd3c1``, with
the synthesized netlist and the routed DEF and GDS of route-05 copied into
its build folder. The ECO eco-01 and the fixes listed below came after it.
The run took about an hour on 15 cores beside other jobs, and peaked near
34 GB.

2. Results
----------

The table lists every check in the order of the report. The DRC deck had
not finished when this record was written, and the run ends with the
session, so it has no verdict, and the goals, faults and record checks that
follow it have not run.

============  ======  ========================================================
Check         Result  Note
============  ======  ========================================================
lock          PASS    2 of 2
design        PASS    14 of 14
size          PASS    2 of 2
structure     FAIL    6 of 7: ``htrans[0]`` unread
bench         PASS    14 of 14, bench_frame_interval_cycles = 8
coverage      PASS    3 of 3, lines and branches over 90 %
equiv         PASS    6 of 6, scan_en held at 0, scan outputs not compared
antenna       PASS    1 of 1
placement     PASS    4 of 4
rtl           FAIL    6 of 7: ``hresetn`` declared synchronous
grid          PASS    7 of 7
mutants       OPEN    22 of 30 caught over all modules (bar 26), on the
                      pending list
crossings     FAIL    7 of 8: ``scan_out[7]`` ends on an hclk register
gatesim       PASS    20 of 20
macros        PASS    7 of 7
electrical    FAIL    18 of 19: 17 outputs without a buffer
parasitics    PASS    3 of 3
slack         PASS    48 of 48, setup +0.446 ns, hold +0.073 ns
corners       PASS    12 of 12
power         PASS    4 of 4
ir            PASS    2 of 2, 0.47 % on VDD and on VSS (8.42 mV)
routing       PASS    6 of 6
exceptions    PASS    3 of 3
constrained   PASS    19 of 19
clocks        PASS    16 of 16
sdc           PASS    23 of 23
lvs           PASS    10 of 10
drc           open    the KLayout deck was at line 537 of 912 after about 80
                      minutes when this record was written, with no verdict
============  ======  ========================================================

The failing lines of the report follow.

.. code-block:: text

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
   fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
   fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   fail qualified/u_control.u_ahb.address_q.copy_*: scan_out[7] takes u_control.u_ahb.data_q.copy_c with no select, enable or clock gate that follows from a listed synchroniser out of hclk
   fail port_buffers: 17 ports meet logic with no buffer or pad between: agg_data[10], agg_data[22], agg_data[23], agg_data[25], agg_data[26] and 12 more

3. Diagnosis and fixes
----------------------

``htrans[0]`` only tells a sequential transfer from a non-sequential one, and
the register slave handles both alike, so it is listed as unread by design.
``hresetn`` acts at the registers' asynchronous reset pins and is only
released in step with ``hclk`` by the system, so ``design.json`` now declares
it asynchronous. The electrical miss was mended by eco-01, whose own slack and
electrical run passed 19 of 19. Chain 7 ended on an hclk register because the
stitching followed one clock after the other within each copy and cut the last
chain wherever the order ended. The stitching now cuts chains only after clk
registers, and a placement from commit ``6b84426`` shows two lockup latches
and all chains ending on clk registers. That layout has not been routed yet,
so the crossing stays on the pending list. The mutant survivors wait for
better tests.

The IR-drop and SRAM timing figures rest on the SRAM's typical view and the
specification's 5 mW estimate. The drop is fed over every met4 pin shape of
the block, so the chip's own share of the 3 % comes on top of it.

4. Own checks of the final layout
---------------------------------

The project's own checks ran on the layout of eco-01, the ECO of route-05.
The scan check failed at first on chains 1 and 6, although its simulation
returned every pattern exactly a chain length late: the static trace stopped
at inverting buffers (``bufinv_8``) and at inverter strings longer than 16
cells that timing repair had put on the chains. The trace now follows both,
and the results are given below.

.. code-block:: text

   CHECK PASS scan chains: 8 chains, 22635 flops (2830, 2829, 2830, 2829, 2829, 2830, 2829, 2829), 3 lockup latches, every pattern out after exactly the chain length, no X
   CHECK PASS reset: 2 netlists, every control output known from reset assertion through 400 cycles after release
   CHECK PASS separation (7,822 triples, closest copies 10.88 um)
