route-04: electrical repair of the held nets
============================================

1. Run
------

The slack and electrical sign-off of route-03 passed slack and failed
electrical:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 914 s
   figures: period_ns=12.5 setup_slack_ns=0.22862 hold_slack_ns=0.081917
   fail slew/func/ss_100C_1v60: 962 pins over; worst u_bch.u_chien.u_gate_copy_a.u_cell/SCE 3.808 ns (at most 0.75)
   fail port_buffers: 22 ports meet logic with no buffer or pad between: haddr[0], haddr[1], hsel, hsize[0], hsize[1] and 17 more

The slew faults are all on the nets behind scan_en and scan_mode: the scan
enables of the flip-flops and clock gates and the buffers that feed them.
The worst is an inv_1 (``_2520_``) that drives ten clock gates' SCE pins
over 1,438 um. Both ports are held by case analysis in both modes, and the
timer of the layout flow then gives their nets no slew, so no repair saw
them. With the two ports freed and the parasitics estimated again, the
placed layout of cts-02 showed 1,079 slew violations, and repair_design
cleared all of them with 211 buffers. The unbuffered ports are AHB-Lite and
e-link inputs whose buffers placement repair had removed.

2. Changes
----------

- Electrical repair in the clock tree stage and on the global routes runs
  with scan_en and scan_mode free (``free_held_ports`` in flow/config.tcl)
  and a slew margin of 20 %, and the constraints are read again after it.
  The routed layout's slews with the ports free go to
  ``final_held_ports.rpt``.
- The clock tree stage puts a buf_4 under dont_touch behind each port that
  meets logic.
- Repair on the global routes now always runs, since held nets need it even
  where timing is met.

3. Reports
----------

The synthesized netlist was rebuilt with the run, as design.json had
changed. The clock tree stage buffered 125 ports (outputs included) and
inserted 138 buffers on 57 held nets, and ended at +0.686 ns setup and
+0.101 ns hold.

.. code-block:: text

   [INFO GRT-9010] 3934 gcell edges exceed the adjusted capacity by 4224 tracks; all have free tracks.
   global_route: setup -0.675 ns, hold -0.048 ns
   [INFO RSZ-0034] Found 481 slew violations.
   [INFO RSZ-0038] Inserted 403 buffers in 365 nets.
   [INFO RSZ-0032] Inserted 1028 hold buffers.
   [INFO GRT-9010] 8201 gcell edges exceed the adjusted capacity by 8290 tracks; all have free tracks.
   Error: route.tcl, 82 route: setup -0.399 ns and hold 0.101 ns on global routes, under -0.100 ns

The stage stopped before detailed routing. The worst ends were
``g_lane[2].u_buffer.u_frame_buffer.mismatch_q`` (-0.40 ns) and the reset
recovery checks of route-02, now in the frame buffer too (-0.35 ns), with a
TNS of -11.6 ns.

4. Diagnosis
------------

Congestion on the first global route rose from 1,164 to 3,934 edges over the
adjusted capacity. The netlist and the clock tree stage both changed, so the
cause is not separated. No output port failed sign-off in route-03, so
route-05 buffers inputs alone.
