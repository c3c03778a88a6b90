repeat-02: two clean builds of the signed-off commit
====================================================

1. Run
------

Two clean checkouts of commit ``27c992a`` were built side by side from empty
build folders with an empty ``HOME``: one by ``make signoff`` (run
signoff-04), the other by ``make eco``. Each stage's output was compared by
its SHA-256 sum.

2. Result
---------

Every stage gave the same files in both builds, as given below with the
sums cut to 16 digits.

==========================  ====================  ====================
Output                      signoff-04 build      Second build
==========================  ====================  ====================
``synth/uplink_decoder.v``  ``cbbcaacc6fb746db``  ``cbbcaacc6fb746db``
``layout/floorplan.def``    ``376763d814270d85``  ``376763d814270d85``
``layout/placed.def``       ``3f2aeb026ce48a9e``  ``3f2aeb026ce48a9e``
``layout/cts.def``          ``ad64f3705bccca74``  ``ad64f3705bccca74``
``layout/routed.def``       ``da9adbb5bd7fd7b6``  ``da9adbb5bd7fd7b6``
``layout/final.def``        ``65b330adaef77b31``  ``65b330adaef77b31``
==========================  ====================  ====================

The flow read the same slack in both: +0.589 / +0.103 ns after the clock
tree, +0.131 / +0.115 ns on the repaired global routes, and +0.487 / +0.108
ns routed and after the ECO, with 7,052,751 um of signal wire. These equal
pass 4 of route-09, built in a working folder from the same files.
