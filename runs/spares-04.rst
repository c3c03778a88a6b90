spares-04: spare flops on the AHB reset fail recovery
=====================================================

1. What was run
---------------

After the findings of the plan's review (design review, section 7), each
spare flop took its reset from the nearest register of its copy, so that
it leaves reset known, and the SRAM row's periods got a site in each
channel between SRAMs and in each end strip. ``make rev-b-gds`` placed 125
sites (4,875 cells, 42,697 um2), and the clock tree estimate read 5.476 to
5.901 ns of insertion at ss.

2. What failed
--------------

The global routes read a recovery miss before repair:

.. code-block:: text

   global_route: setup -6.064 ns, hold -1.070 ns
   spares.s26.copy_b.sdfrtp_2_0/RESET_B (sky130_fd_sc_hd__sdfrtp_2)   12.89   18.95   -6.06 (VIOLATED)

Site 26 stands beside the AHB slave, whose registers are clocked by
``hclk`` and reset from the AHB side. The three spare flops of that site
had taken that reset, so a core-clock flop was reset from the other domain.
The run was stopped there.

3. Fix
------

A spare flop now takes the reset of the nearest register that is clocked
straight from ``clk`` and is no synchronizer stage (run spares-05).
