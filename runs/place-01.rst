place-01: repairs inside global placement diverge
=================================================

1. Run
------

The placement stage ran timing-driven global placement with the placer's own
repairs at density 0.5, then stitched the scan chains and placed again from
there. The netlist had 75,854 cells.

2. Reports
----------

The placer's repairs at high overflow added most of the cell area again, and
its overflow stopped falling.

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 317510.771 um^2 (+80.99%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 2495221.891 um^2 (+351.67%)
   [WARNING GPL-1010] The overflow stays at 0.4256, above the target 0.1000.
   [INFO GPL-1004] Minimum Feasible Density        1.9397 (cell_area / free_area)
   [INFO GPL-1018] Final HPWL (um): 354766811.87

The same happened in a second try from the stitched netlist without the
first placement (+82 % and +363 %).

3. Diagnosis and fix
--------------------

The first repair ran at an overflow of about 0.3, with cells still heaped, and
its buffers spread the heap further. The placer now weights nets by slack but
repairs nothing (``-keep_resize_below_overflow 0``), and repair_design and
repair_timing follow on the spread placement.

The table compares the placed cell area of the global placement.

=====================  ==================  ==================
Figure                 Placer repairs      Repairs afterwards
=====================  ==================  ==================
Cell area after GP     3,204,747 um2       393,397 um2 (top)
Overflow               0.43                0.095
HPWL                   354.8 m             4.1 to 4.7 m
=====================  ==================  ==================

The run was stopped in repair_design. Nothing after global placement was
checked.
