metal-02: revision B1 on revision B's layout with spare flops at one site in three
=================================================================================

1. What was run
---------------

``make rev-b-gds rev-b-handoff`` built revision B from the committed flow
(spare flops at one site in three, specification section 16.9.4), and
``make rev-b1-gds rev-b1-handoff`` ran the metal-only stage
(``flow/metal_eco.tcl``) on it, three times from the same start. Revision
B's ``final.def`` read ``96e960efd2143abc`` (SHA-256, first 16 digits),
the same as in the clean build of the make signoff start that a machine
shutdown ended. The figures below are the router's own at ss_100C_1v60
(setup) and ff_n40C_1v95 (hold) on the stage's extraction. Sign-off was not
run on any of these layouts.

2. Passes
---------

====  ===================================================  ========  =======  ===================
Pass  Value gates                                          Setup     Hold     ``final.def``
====  ===================================================  ========  =======  ===================
1     as in metal-01: bits in order 0 to 7, least detour   -0.043    +0.070   ``70429dc7119b0ac6``
2     bits in order of slack, meant a21o first; a fault    -0.116    +0.070   ``ef16642e11451257``
      in the slot filter let the least-slack bit take a
      mux2
3     bits in order of slack, a21o first, mux2 for the     -0.054    +0.070   ``8cb027602e849839``
      two bits with most slack
====  ===================================================  ========  =======  ===================

Revision B itself reads +0.074 ns setup and +0.070 ns hold there. Every
miss is on the crossing from the AHB slave's address register (``hclk``)
into the response register, whose ``set_max_delay`` is 12.5 ns.

Pass 1 missed on bit 6 of copy C: the data's driver, a ``nand2_1`` whose
four loads include the value gates of all three copies, gave the ``mux2``
in group s56 an input slew of 0.56 ns, and the ``mux2`` took 0.91 ns.
Pass 3 gave the faster ``a21o`` to the six bits with least slack before the
change (read at each response flop's D pin on revision B's extraction),
and then missed on bit 0 of all three copies:

.. code-block:: text

   3    0.06    0.71    0.74   11.33 v load_slew152249/X (sky130_fd_sc_hd__clkbuf_1)
   1    0.03    0.16    0.75   12.09 v spares.s28.copy_b.a21o_2_1/X (sky130_fd_sc_hd__a21o_2)
                                 -0.05   slack (VIOLATED)

3. Finding
----------

The value bits' data are driven once for all three copies, by the read
multiplexer's last cell, and that driver is often a ``clkbuf_1`` or
``nand2_1``. Moving its three loads to value gates in three groups lengthens
its wire, and the slew at the value gate, not the gate's type, decides the
slack. The order of the bits and the choice of gate type alone do not mend
it. The next pass is to weigh each slot by the added wire on the shared
driver's net (all three copies together), and to keep a bit's three gates
in groups near that driver, or to drive the three value gates from the
spare ``buf_4`` of a value group. Pass 3's script was not committed; the
stage stays as in pass 1, whose layout the views of revision B1 are
rebuilt from. B1's sign-off (whose timing has read about 0.3 ns better than
the router's on earlier layouts) has not been run on it, so B1's setup
against 0 ns is open.
