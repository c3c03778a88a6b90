Revision B1 of uplink_decoder, release 1.2: the read-only REVISION register
at 0x01C (specification, section 16.10). eco/revision_b1.mk applies this
patch with patch -p1 after revision_b.patch and revision_b_power.patch. The
layout takes it as a metal-only change on revision B's spare cells.

diff -ruN a/rtl/uld_pkg.sv b/rtl/uld_pkg.sv
--- a/rtl/uld_pkg.sv
+++ b/rtl/uld_pkg.sv
@@ -17,6 +17,9 @@
   localparam logic [15:0] SYNC_PATTERN   = 16'hEB90;
   localparam logic [14:0] SCRAMBLER_SEED = 15'h7FFF;
   localparam logic [31:0] ID_VALUE       = 32'h554C_4441;
+  // Each bit of REVISION is a tie cell of the layout, changed in metal alone
+  localparam logic [3:0]  REVISION_BASE  = 4'hB;
+  localparam logic [3:0]  REVISION_METAL = 4'h1;
 
   // ---------------------------------------------------------------- redundancy units
   localparam int UNIT_LANE_RX      = 0;
diff -ruN a/rtl/uld_regs.sv b/rtl/uld_regs.sv
--- a/rtl/uld_regs.sv
+++ b/rtl/uld_regs.sv
@@ -54,6 +54,7 @@
   localparam logic [2:0] WORD_COUNTER_CLEAR = 3'd4;
   localparam logic [2:0] WORD_INJECT_RESET  = 3'd5;
   localparam logic [2:0] WORD_INJECT_SRAM   = 3'd6;
+  localparam logic [2:0] WORD_REVISION      = 3'd7;
 
   localparam int LANE_COUNTERS     = 7;
   localparam int SEQUENCE_COUNTERS = 3;
@@ -262,7 +263,7 @@
   logic       write_access;
 
   assign word         = request_address[2:0];
-  assign low_hit      = (request_address[9:3] == 7'd0) && (word != 3'd7);
+  assign low_hit      = (request_address[9:3] == 7'd0);
   assign mismatch_hit = (request_address[9:5] == 5'b00010) && (request_address[4:0] < 5'(UNITS));
   assign lane_hit     = (request_address[9:5] == 5'b00100) && (word != 3'd7);
   assign sequence_hit = (request_address[9:4] == 6'b001100) && (request_address[1:0] != 2'd3);
@@ -588,6 +589,7 @@
       WORD_STATUS:       low_word = {23'd0, uncorrectable, buffer_ready_seen, lane_locked_seen};
       WORD_INJECT_RESET: low_word = {25'd0, inject_target};
       WORD_INJECT_SRAM:  low_word = {|arm, 18'd0, inject_sram};
+      WORD_REVISION:     low_word = {24'd0, REVISION_BASE, REVISION_METAL};
       default:           low_word = 32'd0;
     endcase
   end
diff -ruN a/tb/uplink_decoder_tb.sv b/tb/uplink_decoder_tb.sv
--- a/tb/uplink_decoder_tb.sv
+++ b/tb/uplink_decoder_tb.sv
@@ -23,6 +23,7 @@
   localparam logic [11:0] ADDRESS_SEQUENCE      = 12'h300;
 
   localparam logic [31:0] ID_VALUE       = 32'h554C_4441;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_00B1;
   localparam logic [31:0] CTRL_RESET     = 32'h0000_001F;
   localparam logic [31:0] LOCK_CFG_RESET = 32'h0000_0302;
   localparam logic [31:0] CTRL_MASK      = 32'h0000_001F;
@@ -1796,9 +1797,10 @@
       expect_error(1'b1, unmapped[k], 3'd2);
     end
 
-    // REVISION is mapped from revision B1 on
-    expect_error(1'b0, ADDRESS_REVISION, 3'd2);
-    expect_error(1'b1, ADDRESS_REVISION, 3'd2);
+    // REVISION is read-only, and a write to it completes OKAY
+    expect_read(ADDRESS_REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION");
+    reg_write(ADDRESS_REVISION, 32'hFFFF_FFFF);
+    expect_read(ADDRESS_REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION after a write");
     expect_read(ADDRESS_CTRL, CTRL_RESET, CTRL_MASK, "CTRL after a write to REVISION");
 
     // pipelined transfers
