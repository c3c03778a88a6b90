repeat-01: two builds of one commit
===================================

1. Run
------

Two clean checkouts of commit ``42cd0af`` were built with ``make route`` in
separate build folders, side by side on 8 threads each on a 15-core machine.
Every stage's output was compared by its SHA-256 sum, and the placement was
built a third time on 4 threads from the same floorplan database.

2. Result
---------

Every stage gave the same files in both builds. The sums, cut to 16 digits,
and the flow's slack at each stage are given below.

==========================  ====================  ====================
Output                      Build 1               Build 2
==========================  ====================  ====================
``synth/uplink_decoder.v``  ``cbbcaacc6fb746db``  ``cbbcaacc6fb746db``
``layout/floorplan.def``    ``de60ff1e7953656e``  ``de60ff1e7953656e``
``layout/placed.def``       ``697ab305959ae480``  ``697ab305959ae480``
``layout/cts.def``          ``fde74dec02178161``  ``fde74dec02178161``
``layout/routed.def``       ``9174a4dcf123a376``  ``9174a4dcf123a376``
Clock tree, setup / hold    +0.153 / +0.102 ns    +0.153 / +0.102 ns
Global route repaired       -0.003 / +0.103 ns    -0.003 / +0.103 ns
Routed, setup / hold        +0.007 / +0.088 ns    +0.007 / +0.088 ns
Signal wire length          6,923,417 um          6,923,417 um
==========================  ====================  ====================

The routed figures equal those of route-08, which was built from the same
files. The placement on 4 threads differed from the one on 8 threads only in
a comment line of the DEF.

3. Cause of the earlier difference
----------------------------------

route-07 and the sign-off build of signoff-02 came from one commit and
differed by about 0.5 ns after routing. route-07 was built in a working
folder through several passes, and its stages can't be rebuilt now, so the
difference was not reproduced. Reading the Makefile showed four ways in which
a working build could reuse or make a stage from other inputs than the
commit's, and each is closed.

- The thread count was a Makefile variable that the command line could
  change, and no stamp held it. It is now set once in the make include and
  stands in every stamp.
- The floorplan and placement stamps left out ``tools/tools.mk``, the clock
  tree, routing and ECO stamps left out ``constraints/func.sdc`` and
  ``tools/tools.mk``, and the ECO stamp took every hook in place of its own.
  Each stamp now holds exactly the files that its stage reads.
- The placement density could be set from the environment, which no stamp
  sees. It is now fixed in ``flow/config.tcl``.

No layout script sets a seed or reads a clock or a file listing, and they
walk the database and Tcl dictionaries, whose order is fixed.
