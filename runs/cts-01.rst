cts-01: hclk's tree too short for shift mode
============================================

1. Run
------

The clock tree stage (flow/cts.tcl) ran on the placement of the netlist of
71,840 cells, with both modes loaded at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95. Trees were built from the clk and hclk ports with clkbuf_4,
clkbuf_8 and clkbuf_16, a skew bound of 0.15 ns and no wider rule on the
nets. The run was stopped in hold repair.

2. Reports
----------

The tree builder balanced each clock on its own. Its report and the project's
clock report (scripts/clock_report.tcl, late arrivals at ss) read:

.. code-block:: text

   [INFO CTS-0901]  Latency 5937.0 - 6128.0 ps, skew 191.0 ps, largest slew at a register 164.3 ps, wire 470585 um
   [INFO CTS-0901]  Latency 2071.6 - 2180.8 ps, skew 109.2 ps, largest slew at a register 148.4 ps, wire 5432 um
   clock report: clk ss_100C_1v60 skew 0.354 ns, insertion 6.234 to 6.588 ns
   clock report: hclk ss_100C_1v60 skew 0.023 ns, insertion 2.267 to 2.290 ns
   worst slack min -3.480
   [INFO RSZ-0046] Found 572 endpoints with hold violations.

The worst hold end was ``u_control.u_regs.u_ahb_mismatch_sync_copy_b.stage1``
in shift mode, -3.48 ns at ss, -2.07 ns at tt and -1.46 ns at ff.

3. Diagnosis and fix
--------------------

In functional mode clk and hclk are asynchronous, and their crossings carry
no hold check. In shift mode both clocks are 50 ns and timed on one edge, so
every path from hclk to clk registers (the synchronizer inputs and the scan
links) is checked for hold against the difference of the two trees, about
4 ns at ss. A run that timed the tree in shift mode (``set_mode shift``
before the builder) gave the same trees, so the builder does not balance
the two clocks by itself.

The clock tree stage now delays hclk at its port after the trees are built:
clkdlybuf4s50_2 cells are added one at a time while the gap to clk's mean
register insertion at ss is over half the last cell's delay, then clkbuf_2
cells in the same way. The table compares the mean register insertion.

==============  ============  ============  ==================
Corner          clk (ns)      hclk before   hclk after (cts-02)
==============  ============  ============  ==================
ss_100C_1v60    6.347         2.279         6.467
tt_025C_1v80    3.624         1.314         3.638
ff_n40C_1v95    2.490         0.909         2.457
==============  ============  ============  ==================

The SRAM clock pins sat 24 ps (ss) after the register mean, with no change to
the tree. Nothing after hold repair was run.
