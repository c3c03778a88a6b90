Revision B of uplink_decoder, release 1.1: power recovery (specification,
section 16.8). Per-copy clock gates on the counters of the registers, the
read-modify-write engines' arrival and queue registers, the readout's pair
entries and the locator's holding registers. eco/revision_b.mk applies this
patch with patch -p1 after revision_b.patch.

diff -ruN a/rtl/uld_bch_decoder.sv b/rtl/uld_bch_decoder.sv
--- a/rtl/uld_bch_decoder.sv
+++ b/rtl/uld_bch_decoder.sv
@@ -47,6 +47,7 @@
   uld_locator u_locator (
     .clk            (clk),
     .rst_n          (locator_rst_n),
+    .scan_en        (scan_en),
     .syndrome_valid (syndrome_valid),
     .syndrome_slot  (syndrome_slot),
     .syndrome_value (syndrome_value),
diff -ruN a/rtl/uld_control.sv b/rtl/uld_control.sv
--- a/rtl/uld_control.sv
+++ b/rtl/uld_control.sv
@@ -93,6 +93,7 @@
   uld_regs u_regs (
     .clk                     (clk),
     .rst_n                   (unit_rst_n[UNIT_REGS]),
+    .scan_en                 (scan_en),
     .request_copies          (request_copies),
     .request_address         (request_address),
     .request_write           (request_write),
diff -ruN a/rtl/uld_lane_buffer.sv b/rtl/uld_lane_buffer.sv
--- a/rtl/uld_lane_buffer.sv
+++ b/rtl/uld_lane_buffer.sv
@@ -168,6 +168,7 @@
   ) u_rmw (
     .clk                       (clk),
     .rst_n                     (rmw_rst_n),
+    .scan_en                   (scan_en),
     .correction_valid          (correction_valid),
     .correction_lane           (correction_lane),
     .correction_slot           (correction_slot),
diff -ruN a/rtl/uld_locator.sv b/rtl/uld_locator.sv
--- a/rtl/uld_locator.sv
+++ b/rtl/uld_locator.sv
@@ -6,6 +6,7 @@
 (
   input  logic                   clk,
   input  logic [2:0]             rst_n,
+  input  logic                   scan_en,
   input  logic [LANES-1:0]       syndrome_valid,
   input  logic [LANES-1:0][5:0]  syndrome_slot,
   input  logic [LANES-1:0][23:0] syndrome_value,
@@ -65,13 +66,15 @@
       end
     end
 
-    uld_tmr_reg #(.WIDTH(HOLD_BITS)) holding_q (
-      .clk      (core_clk),
-      .rst_n    (rst_n),
-      .d        (holding_next),
-      .q        ({held_valid[lane], held_slot[lane], held_syndrome[lane]}),
-      .copies   (),
-      .mismatch (holding_mismatch[lane])
+    uld_gated_tmr_reg #(.WIDTH(HOLD_BITS)) holding_q (
+      .clk         (core_clk),
+      .rst_n       (rst_n),
+      .test_enable (scan_en),
+      .enable      (syndrome_valid[lane] || take[lane]),
+      .d           (holding_next),
+      .q           ({held_valid[lane], held_slot[lane], held_syndrome[lane]}),
+      .copies      (),
+      .mismatch    (holding_mismatch[lane])
     );
 
   end
diff -ruN a/rtl/uld_readout.sv b/rtl/uld_readout.sv
--- a/rtl/uld_readout.sv
+++ b/rtl/uld_readout.sv
@@ -6,6 +6,7 @@
 (
   input  logic                   clk,
   input  logic [2:0]             rst_n,
+  input  logic                   scan_en,
   input  logic [LANES-1:0]       head_ready,
   input  logic [LANES-1:0][12:0] head_tag,
   output logic [LANES-1:0]       read_request,
@@ -308,14 +309,23 @@
     .mismatch (state_mismatch[4])
   );
 
-  uld_tmr_reg #(.WIDTH(4 * PAIR_BITS)) entry_q (
-    .clk      (clocks),
-    .rst_n    (rst_n),
-    .d        (entry_d),
-    .q        (entry),
-    .copies   (),
-    .mismatch (state_mismatch[5])
-  );
+  // Each pair entry changes only when its pair arrives.
+  logic [3:0] entry_mismatch;
+
+  for (genvar k = 0; k < 4; k++) begin : g_entry
+    uld_gated_tmr_reg #(.WIDTH(PAIR_BITS)) entry_q (
+      .clk         (clocks),
+      .rst_n       (rst_n),
+      .test_enable (scan_en),
+      .enable      (arrive && (arrival_pair == 2'(k))),
+      .d           (entry_d[k]),
+      .q           (entry[k]),
+      .copies      (),
+      .mismatch    (entry_mismatch[k])
+    );
+  end
+
+  assign state_mismatch[5] = |entry_mismatch;
 
   for (genvar n = 0; n < LANES; n++) begin : g_lane_out
     assign read_request[n] = request_out[n];
diff -ruN a/rtl/uld_regs.sv b/rtl/uld_regs.sv
--- a/rtl/uld_regs.sv
+++ b/rtl/uld_regs.sv
@@ -6,6 +6,7 @@
 (
   input  logic                       clk,
   input  logic [2:0]                 rst_n,
+  input  logic                       scan_en,
   input  logic [2:0]                 request_copies,
   input  logic [9:0]                 request_address,
   input  logic                       request_write,
@@ -496,13 +497,15 @@
         count_next = unit_count[unit];
     end
 
-    uld_tmr_reg #(.WIDTH(COUNTER_BITS)) count_q (
-      .clk      (clocks),
-      .rst_n    (rst_n),
-      .d        (count_next),
-      .q        (unit_count[unit]),
-      .copies   (),
-      .mismatch (unit_count_mismatch[unit])
+    uld_gated_tmr_reg #(.WIDTH(COUNTER_BITS)) count_q (
+      .clk         (clocks),
+      .rst_n       (rst_n),
+      .test_enable (scan_en),
+      .enable      (clear_mismatch || mismatch_rise[unit]),
+      .d           (count_next),
+      .q           (unit_count[unit]),
+      .copies      (),
+      .mismatch    (unit_count_mismatch[unit])
     );
   end
 
@@ -533,13 +536,15 @@
       assign count_next = saturating_add(lane_count[lane][counter], increment[counter],
                                          clear_lanes);
 
-      uld_tmr_reg #(.WIDTH(COUNTER_BITS)) count_q (
-        .clk      (clocks),
-        .rst_n    (rst_n),
-        .d        (count_next),
-        .q        (lane_count[lane][counter]),
-        .copies   (),
-        .mismatch (lane_count_mismatch[lane][counter])
+      uld_gated_tmr_reg #(.WIDTH(COUNTER_BITS)) count_q (
+        .clk         (clocks),
+        .rst_n       (rst_n),
+        .test_enable (scan_en),
+        .enable      (clear_lanes || (increment[counter] != 3'd0)),
+        .d           (count_next),
+        .q           (lane_count[lane][counter]),
+        .copies      (),
+        .mismatch    (lane_count_mismatch[lane][counter])
       );
     end
 
@@ -556,13 +561,15 @@
       assign count_next = saturating_add(sequence_count[lane][counter],
                                          {2'b00, sequence_event_seen[lane][counter]}, clear_lanes);
 
-      uld_tmr_reg #(.WIDTH(COUNTER_BITS)) count_q (
-        .clk      (clocks),
-        .rst_n    (rst_n),
-        .d        (count_next),
-        .q        (sequence_count[lane][counter]),
-        .copies   (),
-        .mismatch (sequence_count_mismatch[lane][counter])
+      uld_gated_tmr_reg #(.WIDTH(COUNTER_BITS)) count_q (
+        .clk         (clocks),
+        .rst_n       (rst_n),
+        .test_enable (scan_en),
+        .enable      (clear_lanes || sequence_event_seen[lane][counter]),
+        .d           (count_next),
+        .q           (sequence_count[lane][counter]),
+        .copies      (),
+        .mismatch    (sequence_count_mismatch[lane][counter])
       );
     end
 
diff -ruN a/rtl/uld_rmw.sv b/rtl/uld_rmw.sv
--- a/rtl/uld_rmw.sv
+++ b/rtl/uld_rmw.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic            clk,
   input  logic [2:0]      rst_n,
+  input  logic            scan_en,
   input  logic            correction_valid,
   input  logic [1:0]      correction_lane,
   input  logic [5:0]      correction_slot,
@@ -60,17 +61,33 @@
   logic [1:0]              lane_in;
   logic                    arrival_mismatch;
 
-  uld_tmr_reg #(.WIDTH(MESSAGE_BITS + 3)) arrival_q (
+  logic [1:0]              arrival_mismatches;
+
+  uld_tmr_reg #(.WIDTH(1)) arrival_valid_q (
     .clk      (clocks),
     .rst_n    (rst_n),
-    .d        ({correction_valid, correction_lane, correction_slot, correction_bits,
-                correction_uncorrectable, correction_position_valid, correction_word,
-                correction_bit}),
-    .q        ({valid_in, lane_in, message_in}),
+    .d        (correction_valid),
+    .q        (valid_in),
     .copies   (),
-    .mismatch (arrival_mismatch)
+    .mismatch (arrival_mismatches[0])
+  );
+
+  // The lane and message are read only behind valid_in, so they load only
+  // with a valid correction.
+  uld_gated_tmr_reg #(.WIDTH(MESSAGE_BITS + 2)) arrival_q (
+    .clk         (clocks),
+    .rst_n       (rst_n),
+    .test_enable (scan_en),
+    .enable      (correction_valid),
+    .d           ({correction_lane, correction_slot, correction_bits, correction_uncorrectable,
+                   correction_position_valid, correction_word, correction_bit}),
+    .q           ({lane_in, message_in}),
+    .copies      (),
+    .mismatch    (arrival_mismatches[1])
   );
 
+  assign arrival_mismatch = |arrival_mismatches;
+
   // ---------------------------------------------------------------- queue of two messages
   logic [1:0]              count_d;
   logic [1:0]              count;
@@ -119,12 +136,27 @@
     .clk (clocks), .rst_n (rst_n), .d (count_d), .q (count), .copies (), .mismatch (queue_mismatch[0])
   );
 
-  uld_tmr_reg #(.WIDTH(MESSAGE_BITS)) head_q (
-    .clk (clocks), .rst_n (rst_n), .d (head_d), .q (head), .copies (), .mismatch (queue_mismatch[1])
+  // The messages change only on a push or a pop.
+  uld_gated_tmr_reg #(.WIDTH(MESSAGE_BITS)) head_q (
+    .clk         (clocks),
+    .rst_n       (rst_n),
+    .test_enable (scan_en),
+    .enable      (push || pop),
+    .d           (head_d),
+    .q           (head),
+    .copies      (),
+    .mismatch    (queue_mismatch[1])
   );
 
-  uld_tmr_reg #(.WIDTH(MESSAGE_BITS)) tail_q (
-    .clk (clocks), .rst_n (rst_n), .d (tail_d), .q (tail), .copies (), .mismatch (queue_mismatch[2])
+  uld_gated_tmr_reg #(.WIDTH(MESSAGE_BITS)) tail_q (
+    .clk         (clocks),
+    .rst_n       (rst_n),
+    .test_enable (scan_en),
+    .enable      (push),
+    .d           (tail_d),
+    .q           (tail),
+    .copies      (),
+    .mismatch    (queue_mismatch[2])
   );
 
   // ---------------------------------------------------------------- head message fields
diff -ruN a/rtl/uplink_decoder.sv b/rtl/uplink_decoder.sv
--- a/rtl/uplink_decoder.sv
+++ b/rtl/uplink_decoder.sv
@@ -210,6 +210,7 @@
   uld_readout u_readout (
     .clk                     (clk),
     .rst_n                   (unit_rst_n[UNIT_READOUT]),
+    .scan_en                 (scan_en),
     .head_ready              (head_ready),
     .head_tag                (head_tag),
     .read_request            (read_request),
