metal-01: revision B1 in metal on revision B's spares
=====================================================

1. What was run
---------------

``make rev-b1-eco`` ran the metal-only stage (``flow/metal_eco.tcl``) on the
routed layout of run spares-05 four times, each pass from the same start,
and ``make rev-b1-gds`` merged the last one. The stage reads revision B's
``final.odb``, builds the ``REVISION`` register of the specification,
section 16.10, from named spares of each copy, destroys the wires of every
net whose pins changed, and routes those nets again.

2. Passes
---------

The figures are the router's own at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold) on the stage's extraction. Revision B's layout reads setup +0.083 ns
and hold +0.100 ns there, with at least 1.09 ns in hand on every path of the
crossing group.

====  =============================================  ========  ========
Pass  Value gates                                    Setup     Hold
====  =============================================  ========  ========
1     8 a21o from the four groups nearest the flops  -0.615    +0.100
2     a21o and mux2 of three groups, least detour    -0.176    +0.100
3     as 2, six hold buffers left out of the path    +0.083    +0.100
4     as 3, their outputs left open                  +0.083    +0.100
====  =============================================  ========  ========

Pass 1 missed on the crossing from the AHB slave's address register
(``hclk``) into the response register, whose ``set_max_delay`` of 12.5 ns
gave 1.09 ns in hand before the change. Bit 6 of copy B took the a21o of
the fourth group, 165 um below its flop, and the data's old driver, a
``nand2_1``, then drove three such gates across the bands:

.. code-block:: text

   3    0.05    0.86    0.72   11.36 v u_control.u_regs._16789_/Y (sky130_fd_sc_hd__nand2_1)
   1    0.04    0.17    0.72   12.07 v hold218841/X (sky130_fd_sc_hd__clkbuf_4)
   1    0.04    0.20    0.56   12.63 v spares.s13.copy_b.a21o_2_0/X (sky130_fd_sc_hd__a21o_2)
                                 -0.61   slack (VIOLATED)

Pass 2 used the mux2 of each group as a third value gate, so three groups
within one band period of the flops serve the eight bits, and gave each bit
the slot with the least wire from its driver to its flop. The same path
then missed by 0.176 ns, 0.57 ns of it in the hold buffer ahead of the new
gate. Pass 3 takes the input of a hold buffer that drove the flop's D alone
(six of them), since the new gate delays the data as much. The crossing
group then read +0.13 ns at its worst and hold stayed at +0.100 ns. Pass 4
leaves those buffers' outputs open, as a spare's are.

3. Result
---------

==================================  ====================================
Item                                Result
==================================  ====================================
Spares used                         57: per copy 6 decoder cells, 8 value
                                    gates, ``inv`` and ``nor2`` for
                                    ERROR, 3 free tie cells
Groups used, per copy               decoder s26 with s41 (A) or s27 (B,
                                    C); value gates s42, s28, s56
Nets routed again                   105 by the stage, 174 by the frozen
                                    check's count
Antennas, router markers            0, 0
Setup, hold (router)                +0.083 ns, +0.100 ns, as before
``final.def``                       ``a690b08bc8fba00c``
==================================  ====================================

``signoff run signoff/uplink_decoder_b1.toml --only frozen,structure``
passed both checks: ports, pins, pin order, outline, base layers and clock
tree show 0 changes against revision B's ``final.def``. Its figures read 0
cells removed, resized or moved and 9 cells added. The nine are the free
tie cells that B1 connects: revision B's netlist leaves them out because
they connect to nothing, while its DEF places them, and the base layers'
item counts them as unchanged. The structure check passed with no new
entry for the spares or the open hold-buffer outputs.

The whole sign-off of this layout is run signoff-11.
