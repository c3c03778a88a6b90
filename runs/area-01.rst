area-01: revision A synthesized for area against the 43% utilization target
===========================================================================

1. What was run
---------------

Revision A's sources at ``f3623ac`` were synthesized once more, with the
synthesis built for area at high effort instead of the default (the setting
is given in ``tools/README.rst``, section 3), at 8 threads, into a scratch
folder. Its netlist was counted by ``checks/unit_counts.py`` and was not laid
out.

Target: utilization at the floorplan of 43% with 0.5% either side in the
frozen outline (specification, section 14.1). The layout of run repair-01
reads 44.14%. In that outline, 43.0% holds at most about 1,117,500 um2 of
standard-cell footprint and 43.5% about 1,131,400 um2, against 1,149,136 um2
at repair-01's floorplan: 31,600 um2 (2.8%) and 17,750 um2 (1.5%) less.

2. Figures
----------

=========================================  =================  =================
Figure                                     repair-01          area-01
=========================================  =================  =================
Standard cells                             80,005             80,260
Flip-flops                                 22,749             22,749
Standard-cell area (Liberty)               1,006,743 um2      1,002,617 um2
Utilization at the floorplan               44.14%             about 43.97%
Clock estimate before layout, ss           missed by 2.28 ns  missed by 0.38 ns
=========================================  =================  =================

area-01's utilization is an estimate: repair-01's floorplan figure scaled by
the change of Liberty area (-4,126 um2, -0.41%), at repair-01's ratio of
footprint to Liberty area. No floorplan was built from it.

3. Diagnosis
------------

In repair-01's netlist the flip-flops are 562,014 um2 of the 1,006,743
(56%), and the maj3, xor2 and xnor2 cells (the voters, the copies'
disagreement terms and the BCH arithmetic) another 25,174 cells and
230,803 um2; all of these follow from the RTL's structure. Building the
logic for area gained 0.41%, against the 2.8% that the target needs.

4. What followed
----------------

The netlist was not laid out, since its estimate of 43.97% still misses
43% +- 0.5%. The floorplan check holds revision A to 43% again, and the miss
stands in ``signoff/pending`` as ``base_utilization``.
