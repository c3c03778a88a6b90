route-01: supply cuts at the SRAM ring bars
===========================================

1. Run
------

The routing stage (flow/route.tcl) ran on the clock tree of cts-02 with the
global routing adjustments of the report script (0.45, 0.35, 0.10 and 0.10
on met1 to met4) and nothing on met5. The stage took 4 minutes on 8 threads,
detailed routing 63 s of it.

2. Reports
----------

Global routing closed without overflow on the raw capacity. Timing on the
global routes missed by 0.56 ns (setup) and 0.14 ns (hold) and was repaired
in an incremental session.

.. code-block:: text

   [INFO GRT-9010] 2451 gcell edges exceed the adjusted capacity by 2616 tracks; all have free tracks.
   global_route: setup -0.559 ns, hold -0.137 ns
   [INFO GRT-9010] 5894 gcell edges exceed the adjusted capacity by 6568 tracks; all have free tracks.
   global_route_repaired: setup 0.134 ns, hold 0.107 ns
   [WARNING DRT-9910] 1100 violations are left after 9 rounds; this layout does not close.
   Violations left: 608 Cut Spacing on via3, 460 Cut Short on via3, 32 Metal Spacing on met3.

The worst setup path on the global routes was the recovery check of
``u_control.u_regs.lane_event_q`` from copy a's reset synchronizer, whose
reset tree runs the length of the die through about 50 buffers.

Signal routing itself closed in six rounds. Every marker left was on the
supply grid of the floorplan:

- The via3 cuts that join each SRAM ring bar to the met4 straps overlapped or
  crowded the via stacks that pdngen puts on every rail of the same net
  under a strap (cuts at y 840.395 against the stack at 840.48).
- Each bar met the SRAM's met3 obstruction 0.3 um from it, where the
  obstruction is wider than 3 um and the spacing table asks 0.4 um.

3. Diagnosis and fix
--------------------

Both faults lie in flow/pdn.tcl. Bar cuts now keep 0.4 um (a cut and its
spacing) from every row edge, where the rail stacks stand, which leaves two
of the four rows of cuts at each strap. From 0.4 um outside the macro to its
end on the ring, each bar is narrowed by 0.1 um on both sides, and bars in a
channel stop 0.4 um short of the next SRAM. The floorplan reports 2,424 bar
cuts in place of 4,320. The fix is checked in route-02.

The layout of this run also gave the first extracted timing, with the
platform's extraction rules: +0.239 ns setup and +0.075 ns hold over both
modes and all three corners, and no slew or load violation.
