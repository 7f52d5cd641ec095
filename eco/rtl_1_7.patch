--- a/rtl/sru.sv
+++ b/rtl/sru.sv
@@ -33,6 +33,7 @@
   localparam int WORD_W = 2 * RES_W;
 
   logic                               core_reset;
+  logic                               buffer_ready;
   logic                               apb_reset;
   logic                               apb_reset_core;
 
@@ -136,14 +137,18 @@
     .out_pending    (out_pending)
   );
 
-  // Input buffer and sequencer
+  // Input buffer and sequencer. The input buffer's ready register follows
+  // the synchronized reset one edge late, so the port is gated by the reset
+  // itself: no beat is taken at an edge at which the buffer takes its reset.
+  assign in_ready = buffer_ready & ~core_reset;
+
   sru_input_buffer u_input_buffer (
     .clk              (clk),
     .core_reset       (core_reset),
     .scan_en          (scan_en),
     .cfg_enable       (cfg_enable),
     .in_valid         (in_valid),
-    .in_ready         (in_ready),
+    .in_ready         (buffer_ready),
     .in_data          (in_data),
     .bank_full        (bank_full),
     .empty            (buffer_empty),
