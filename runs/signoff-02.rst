signoff-02: make signoff from a clean checkout
==============================================

1. Run
------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``e28d4b1``: synthesis, floorplan, placement, clock tree, routing, ECO and
GDS, then the sign-off command in full and the project's own checks. It took
2 hours and 5 minutes on 15 cores beside other jobs. This commit has one clock
tree for all copies and the scan bypass of the unit resets at the units. Its
layout routed at +0.882 ns setup and +0.092 ns hold by the flow's timing.

2. Results
----------

The table lists every check in the order of the report.

============  ======  ========================================================
Check         Result  Note
============  ======  ========================================================
lock          PASS    2 of 2
design        PASS    14 of 14
size          PASS    2 of 2, 73,027 cells
structure     PASS    7 of 7, two listed lockup latches, one listed unread
                      input
equiv         PASS    6 of 6
bench         PASS    15 of 15, frame interval 7.997 cycles
placement     PASS    4 of 4
rtl           PASS    6 of 6
antenna       PASS    1 of 1
coverage      ERROR   1 of 2: the coverage build of the bench did not
                      assemble (section 3)
crossings     PASS    8 of 8
grid          PASS    7 of 7
macros        PASS    7 of 7
electrical    PASS    19 of 19
parasitics    PASS    3 of 3
slack         PASS    48 of 48, setup +0.871 ns, hold +0.087 ns
corners       PASS    12 of 12
lvs           PASS    10 of 10
mutants       PASS    2 of 2, 4 survivors (section 3)
gatesim       FAIL    21 of 22: core_reset on the final netlist (section 3)
power         PASS    4 of 4, 169.5 mW
ir            PASS    2 of 2, 0.468 % on VDD and on VSS (8.42 mV)
exceptions    PASS    3 of 3
constrained   PASS    19 of 19
clocks        PASS    16 of 16
sdc           PASS    23 of 23
routing       PASS    6 of 6
drc           FAIL    3 of 4: the kit's deck ran 236 rules and found no
                      marker; the pending row for DRC had to go
goals         PASS    4 of 4
record        N/A     15 figures written, not compared
============  ======  ========================================================

The own checks after it passed: floorplan, separation (placed and routed),
utilization, scan chains (8 chains, 22,833 flops, 2 lockup latches) and the
four-state reset check. The verdict line follows.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6316 s
           fail pending/*: nothing fails under the pending row uplink_decoder:drc: remove the row
           note: density was not checked
   SIGNOFF FAIL uplink_decoder (not signed off): 26 passed; failed: coverage, gatesim, drc; not applicable: frozen, rebuilt, levels, faults, record

3. Diagnosis
------------

The DRC deck of the kit finds nothing in the GDS, so the DRC row is removed
from the pending list. The deck finished about 21 minutes after the routing
check.

The coverage build failed in the assembler: the compiler emitted one lambda
of the bench's large coroutine several times under one name. This is a fault
of the compiler on the generated code, not of the design or the sign-off
command.

The gate-level core_reset run failed on the final netlist alone, from every
start. The run shifts the chains for 20 cycles before a core reset, and on a
netlist with chains ``uncorrectable_error`` then carries scan data, which the
bench took for a functional output. The bench now checks its outputs only
with ``scan_mode`` low (commit ``c8d8119``). With that change all eleven runs
pass on the final netlist of route-08 in a four-state simulation.

The mutant survivors are the settle counter's bit 2 in the registers, one
copy of the request synchronizer stuck at 0 (masked by the vote), the scan
bypass of copy A's unit resets inverted (seen only in scan mode) and one
reset synchronizer's first stage without reset (which releases that copy one
cycle early, inside the settle window).
