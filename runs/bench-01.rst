bench-01: single-copy upsets and the survivors' cases
=====================================================

1. What was run
---------------

The testbench of release 1.2 (commit ``8dd4deb``) was run through the
sign-off command's bench groups on each revision, and its RTL-only run
``copy_upsets`` through ``scripts/copy_upsets.sh``:

.. code-block:: text

   make bench                  # lock, design, bench, mutants, coverage (A)
   make rev-b-bench            # the same for revision B
   make rev-b1-design-bench    # design and bench of revision B1
   make copy-upsets rev-b-copy-upsets rev-b1-copy-upsets

2. Results
----------

==========  =======================  =====================  ==========================
Revision    Mutants caught           Coverage, lines and    Other runs
                                     branches
==========  =======================  =====================  ==========================
A           28 of 30, 19 of 20       100%, 100%             copy_upsets passed
B           27 of 30, 20 of 20       99.36%, 98.81%         copy_upsets passed
            (26 and 18 before)
B1          not run here             not run here           design and bench passed
                                                            (16 runs), copy_upsets
                                                            passed
==========  =======================  =====================  ==========================

The case ``long_runs`` of the sequence run catches revision B's mutants 7
and 94, and the new check of the lanes run catches 105: a lane disabled in
the very cycle in which it accepts a header opens no frame, which the
specification, section 3.3, now states. Mutant 4 of revision B and mutants
16 and 106 of revision A are caught only by ``copy_upsets``, which forces
named copies and so runs on the RTL alone, outside sign-off. Revision A's
mutant 10 (revision B's 11) is caught by no case. ``signoff/pending`` lists
them with the cases that were tried. No new case failed on the released
RTL.

3. The check fails on a bad input
---------------------------------

A copy of revision B's sources with bit 9 of copy B stuck at 1 in the
``copy_b & copy_c`` term of every gated register's vote (mutant 4 written
into the module, so every gated counter of 10 bits or more carries it)
failed the run:

.. code-block:: text

   BENCH FAIL 31319.8 ns cycle 2506: FRAMES_RECEIVED[0] reads 521, expected 9
   BENCH FAIL 32719.8 ns cycle 2618: SEQ_LOST[0] reads 513, expected 1
   CHECK FAIL copy upsets: exit 0, see /var/cache/uld-build/mut4/work/run.log

The simulator exits 0 after a failed run, so the script judges by the
testbench's own last line.
