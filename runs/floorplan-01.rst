floorplan-01: first outline from the synthesized netlist
=========================================================

1. Run
------

The floorplan stage (flow/floorplan.tcl, as ``make floorplan`` runs it)
read the first full netlist (75,854 cells, 22,452 flip-flops). No outline was
frozen, so the outline was sized from the netlist. The stage took about a
minute on 8 threads.

2. Outline
----------

Flip-flops were counted at the area of their scan twins, which replace them
right after the floorplan. Taps take one 0.46 um site every 28 um of row,
1.64 % of the row area. The core follows from 43 % utilization of cells,
taps and SRAMs over the core.

.. code-block:: text

   outline: cells 1111496 um2 (flip-flops as scan twins), SRAMs 1525700 um2, taps 1.64 %
   outline: die 5076.56 x 1268.48 um (aspect 4.002), core 5056.32 x 1248.48 um, 459 rows
   outline: SRAM row at y 445.725, top edge 843.225 (1.425 over a cell line), rail clearance 1.00 um
   macros: channels 135.24 um, ends 135.70 um
   Design area 2713616 um^2 43% utilization.

The figures below were read from the floorplan DEF.

======================  ============
Figure                  Value
======================  ============
Core area               6.313 mm2
Utilization             42.99 %
Die aspect              4.002
SRAM channels           135.24 um
Supply nets             connected
======================  ============

3. Notes
--------

The SRAM abstract wraps the macro in a met3 and met4 obstruction frame, so
its supply rings can be reached only from met5 by the abstract, while the
layout has no metal between the rings and the outline. The run-time copy of
the LEF opens met3 windows at the ends of the four ring rows, and met3 bars
carry the rings to the met4 straps in the channels. The SRAM row sits where
no rail of the other net lies under a bar (1.0 um clearance), which keeps the
rail vias clear of the bars. The outline is not frozen: it is written to
build/layout/outline.tcl and becomes flow/outline.tcl at RTL freeze.

Not checked in this run: the bars against the kit's DRC deck, which needs a
GDS.
