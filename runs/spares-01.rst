spares-01: first spare groups of revision B, stopped by the legalizer
=====================================================================

1. What was run
---------------

The spare plan (specification, section 16.9) was first built with the
groups placed at the floorplan, fixed, on a grid of 20 columns in every
full band period clear of the SRAMs: 180 sites, 540 groups, 7,020 cells and
61,484 um2. ``make rev-b-gds`` ran floorplan and placement.

2. What failed
--------------

Placement stopped in its last legality check:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (108).
    spares.s03.copy_a.conb_1_free
    spares.s06.copy_a.conb_1_tie
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The 108 tie cells lay in the same columns of every period. A tap of the
row fell into the free site that a tie cell keeps on each side, since a
group stepped over a tap only where the tap met a cell itself.

3. Fix
------

A tie cell now steps over a tap that meets it or its free sites, and keeps
one free site to the tap. The next run (spares-02) passed placement.
