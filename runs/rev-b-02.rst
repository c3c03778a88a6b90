rev-b-02: revision B's gate-level core_reset hang, cause and fix
================================================================

1. What failed
--------------

In run signoff-05, revision B's sign-off failed one item of ``gatesim``:

.. code-block:: text

   final/test=core_reset   BENCH FAIL 4000000.0 ns cycle 320000:
                           watchdog: run did not finish within 4 ms

It failed from seeds 1 to 3 and from all ones, on the routed netlist only.
The same run passed on revision B's synthesized netlist and RTL, and on
revision A's routed netlist.

2. Diagnosis
------------

The sign-off's own gate-level build of signoff-05 (the flattened routed
netlist and the bench) was compiled again outside the sign-off, once with a
monitor of the AHB slave's and the core's handshake registers and once with a
note after each step of the run, and run from seed 1.

* The read that is open when the core reset falls (13.3 us) ended with ERROR
  two ``hclk`` cycles after the slave saw the reset, as specified. The
  transfers after it, and the reads after the release, completed.
* The run stopped in ``wait_buffer_ready`` (28.2 us), after the part of the
  run that shifts twenty cycles in shift mode and then pulses ``rst_n``
  alone. The status read there never ended.

Shift mode loads the AHB slave's registers from the chains, and a core reset
leaves them as they are. The slave was left idle with its request high. In
idle the slave holds its request, and the core's request synchronizers and
edge register reset to 1, so the core never saw the request rise and never
acknowledged it; the next read waited for the acknowledge until the
watchdog. The RTL and the synthesized netlist have no chains, so they cannot
meet this. Revision A has the same slave and passed the run; what its chains
left in the request was not traced.

3. Fix
------

Revision B's patch now clears the request in every idle cycle, and the slave
takes the direct read path from idle only while the request reads low
(specification, section 16.7). In normal operation the request is low
whenever the slave is idle, so no reachable sequence of transfers changes.
For revision A, which is signed off and stays as it is, the specification
and the integration notes state the limit: after shift mode, ``hresetn`` is
pulsed as well as ``rst_n``.

Revision B's RTL bench passed all 16 runs with the change
(``make rev-b-design-bench``, commit ``0391e1d``). The bench has no RTL case
that starts the slave idle with its request high: only the gate-level run
after shift mode reaches that state.

4. Layout of revision B with the fix
------------------------------------

``make rev-b-gds rev-b-synth rev-b-handoff`` on commit ``0391e1d`` took
24 minutes. The flow's slack at the worst mode and corner is given below
(slow corner, maximum wire RC).

=========================  =====================  ==============================
Stage                      Setup / hold (ns)      Other figures
=========================  =====================  ==============================
Clock tree                 +0.785 / +0.103
Global routes              -0.295 / -0.213        before repair
Global routes, repaired    +0.239 / +0.065        8,884 congestion entries
Routed                     +0.208 / +0.089        0 router DRC markers,
                                                  0 antenna violations,
                                                  7,738,368 um of wire
After the ECO              +0.205 / +0.077
=========================  =====================  ==============================

Synthesis gives 80,688 cells (80,574 in rev-b-01), 25,401 flip-flops and
45.11% utilization at the floorplan by the project's script. The final
layout holds 117,449 cells at 50.50%. The hand-off views were committed from
this build (commit ``f626ab7``); the LEF's pins and outline are unchanged,
and its antenna figures and the three Liberty views changed.

The routed layout is drawn in ``runs/rev-b-02.png``
(``make rev-b-routed-picture ROUTED_IMAGE=runs/rev-b-02.png``).

Revision B's sign-off of the fixed layout is run signoff-06.
