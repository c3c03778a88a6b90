signoff-10: revision B with a spare flop at every site
======================================================

1. What was run
---------------

The sign-off command and the own checks ran on the layout of run spares-05
(``final.def`` ``ef76ad25bb734a99``) in the working build of commit
``a4251da``: ``make rev-b-handoff``, ``make rev-b-views``, then ``make
rev-b-revision-signoff``, each under ``scripts/peak_memory.py``. Revision
A's layout was not in that build.

2. Verdict
----------

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/layout/final.def
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  slack        48 of 48 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 3813 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 175.32 (at most 175)
   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 1.5931e+06, recorded as 1.5416e+06 (within 3.08e+04)
           fail power_mw: 175.32, recorded as 170.75 (within 3.42)
   SIGNOFF FAIL uplink_decoder_b (not signed off): 29 passed; failed: frozen, goals, record; not applicable: levels, faults

(Excerpt.) The frozen check could not run, since revision A's layout was not
built in that folder. The record check compares with release 1.1's layout,
which the spare cells changed. The one real miss is power: 175.32 mW against
the goal of 175 mW. Setup read +0.368 ns (func, ss_100C_1v60), hold
+0.099 ns (ff_n40C_1v95), IR drop 0.47%. The structure, equivalence and rtl
checks passed with the spare cells in and no entry for them. The mutants
check passed with release 1.1's testbench (26 of 30 and 18 of 20). Every own
check passed: floorplan, separation (1,625 spare triples among 10,451),
clock ownership, scan (25,776 flops in eight chains of 3,222), reset, and
the clock report (clk at ss 5.188 to 5.904 ns).

3. Power
--------

``make rev-b-power-breakdown POWER_RUN=build/signoff/uplink_decoder_b``
put 507 flops under the core resets and the top level, where release 1.1
had 132: the 375 spare flops. That line drew 3.72 mW of tree and 1.91 mW of
clock pins, so the spare flops took about 4 mW, since their clock pins
switch on every edge while their data never changes. Their share of the
line's clock power is an estimate from the flop counts.

4. Memory and time
------------------

================  =======  ==============  ================
Step              Minutes  Own peak (GB)   Machine peak (GB)
================  =======  ==============  ================
B hand-off        13.4     2.3             16.7
B sign-off        66.8     34.1            42.5
================  =======  ==============  ================

The machine's peak included revision B1's hand-off and own checks and a
testbench build, which ran beside it.

5. Fix
------

Spare flops now stand at one site in three (commit ``e4f9b6f``), which
removes about 250 of them and about 2.7 mW by the estimate above.
