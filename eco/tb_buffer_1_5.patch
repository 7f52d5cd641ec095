diff -ruN a/tb/sru_output_buffer_tb.sv b/tb/sru_output_buffer_tb.sv
--- a/tb/sru_output_buffer_tb.sv	2026-12-27 06:12:22.731138935 +0000
+++ b/tb/sru_output_buffer_tb.sv	2026-12-27 06:12:31.819859384 +0000
@@ -25,6 +25,7 @@
   logic                   out_ready;
   logic [55:0]            out_data;
   logic                   word_read;
+  logic                   pending;
 
   sru_output_buffer dut (
     .clk        (clk),
@@ -35,7 +36,8 @@
     .out_valid  (out_valid),
     .out_ready  (out_ready),
     .out_data   (out_data),
-    .word_read  (word_read)
+    .word_read  (word_read),
+    .pending    (pending)
   );
 
   // run options
@@ -66,6 +68,14 @@
   bit     out_held      = 1'b0;
   logic [55:0] out_held_data;
 
+  // pending check state
+  bit     owed_known        = 1'b0;
+  longint owed_beats        = 0;
+  longint pending_high      = 0;
+  longint pending_low       = 0;
+  longint pending_port_idle = 0;
+  longint pending_low_run   = 0;
+
   function automatic void finish_bench();
     if (finished) return;
     finished = 1'b1;
@@ -192,6 +202,32 @@
     end
   end
 
+  // Pending must be high exactly while a beat of a result taken in at an
+  // earlier edge is still owed. The count starts at the first reset edge.
+  always @(posedge clk) begin
+    if (owed_known) begin
+      if (pending !== (owed_beats > 0)) begin
+        fail($sformatf("pending %b with %0d beats owed", pending, owed_beats));
+      end
+      if (pending === 1'b1) begin
+        pending_high++;
+        pending_low_run = 0;
+        if (out_valid !== 1'b1) pending_port_idle++;
+      end else begin
+        pending_low++;
+        pending_low_run++;
+      end
+    end
+
+    if (core_reset) begin
+      owed_known = 1'b1;
+      owed_beats = 0;
+    end else if (owed_known) begin
+      if (res_valid === 1'b1) owed_beats += 4;
+      if (out_valid === 1'b1 && out_ready === 1'b1) owed_beats--;
+    end
+  end
+
   // The rate counts from the first cycle in which the sequencer waits for
   // credits, when the ring is full, and must read 90.0% to one decimal.
   initial begin
@@ -207,6 +243,12 @@
       $display("FIGURE percent_of_full_rate %0.2f", 100.0 * rate);
       if (rate < 0.8995) fail($sformatf("output at %0.2f%% of full rate, expected 90.0%%", 100.0 * rate));
     end
+
+    // pending coverage
+    $display("pending: %0d cycles high, %0d low, checked every cycle", pending_high, pending_low);
+    $display("pending: %0d cycles high with out_valid low, low for the last %0d cycles", pending_port_idle, pending_low_run);
+    if (pending_port_idle == 0) fail("pending was never checked high with out_valid low");
+    if (pending_low_run == 0) fail("pending was not checked low after the last beat");
     finish_bench();
   end
 
