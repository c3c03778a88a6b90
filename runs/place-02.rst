place-02: scan chain order crosses the die
==========================================

1. Run
------

The placement stage ran with the placer's repairs off (place-01) at density
0.5, on the netlist of 75,854 cells. Setup slack was met after repair, but
global routing of the placed design was far over capacity.

2. Reports
----------

.. code-block:: text

   worst slack max 1.161
   Design area 3407763 um^2 54% utilization.
   [WARNING GRT-9012] 67% of the die asks for more than detailed routing can fill, up to 3695% near (1821.6, 690.0) um.
   RSZ-0038 Inserted 48588 buffers in 26278 nets.
   original HPWL        33106738.1 u

The longest nets of the stitched netlist were flip-flop outputs with four or
five pins and 3 mm of half perimeter, each driving the scan input of the next
flip-flop in its chain.

3. Diagnosis and fix
--------------------

The chain order was sorted by band, then by row, then along the band, so each
chain ran the full width of the die once for every row of a band. It is now
sorted by band and then along the band alone, serpentine from band to band.
The stitch reports the length of its links.

The table compares the same placement settings before and after the fix.

==========================  ============  =================
Figure                      Before        After
==========================  ============  =================
Chain links                 not measured  389 mm
HPWL after repair_design    33.1 m        5.7 m
Buffers from repair_design  48,588        10,553
Utilization after repair    54 %          45 %
Worst setup slack           +1.161 ns     +0.513 ns
Die over routing capacity   67 %          0 %
Gcell edges over adjusted   not counted   640
==========================  ============  =================

Hold at placement is read with ideal clocks and was not repaired.
