diff -ruN a/rtl/sru.sv b/rtl/sru.sv
--- a/rtl/sru.sv	2026-12-27 05:07:23.359148286 +0000
+++ b/rtl/sru.sv	2026-12-27 05:07:31.214568196 +0000
@@ -56,6 +56,7 @@
   logic [5:0]                         read_coefficient;
   logic                               release_bank;
   logic                               word_read;
+  logic                               out_pending;
 
   logic                               bcast_valid;
   logic [2:0]                         bcast_slot;
@@ -131,7 +132,8 @@
     .tbl_done       (tbl_done),
     .tbl_rdata      (tbl_rdata),
     .out_valid      (out_valid),
-    .out_ready      (out_ready)
+    .out_ready      (out_ready),
+    .out_pending    (out_pending)
   );
 
   // Input buffer and sequencer
@@ -283,7 +285,8 @@
     .out_valid  (out_valid),
     .out_ready  (out_ready),
     .out_data   (out_data),
-    .word_read  (word_read)
+    .word_read  (word_read),
+    .pending    (out_pending)
   );
 
   // Chains are stitched in the layout.
diff -ruN a/rtl/sru_control.sv b/rtl/sru_control.sv
--- a/rtl/sru_control.sv	2026-12-27 05:07:23.359584493 +0000
+++ b/rtl/sru_control.sv	2026-12-27 05:07:31.216617098 +0000
@@ -29,7 +29,8 @@
   input  logic                         tbl_done,
   input  logic [ROW_W-1:0]             tbl_rdata,
   input  logic                         out_valid,
-  input  logic                         out_ready
+  input  logic                         out_ready,
+  input  logic                         out_pending
 );
 
   // APB side to core side
@@ -64,6 +65,7 @@
   logic [31:0] counter_rdata;
   logic [31:0] bridge_rdata;
   logic        bridge_error;
+  logic        status_pending;
 
   sru_apb_slave u_apb (
     .apb_pclk        (apb_pclk),
@@ -142,7 +144,13 @@
   assign clear_count    = counter_write & ~access_address[2];
   assign clear_stall    = counter_write & access_address[2];
   assign counter_rdata  = access_address[2] ? stall_count : out_count;
-  assign bridge_rdata   = counter_select ? counter_rdata : access_rdata;
+  assign bridge_rdata   = (counter_select ? counter_rdata : access_rdata)
+                        | {29'd0, status_pending, 2'd0};
+
+  // STATUS.OUTPEND (release 1.5). Bit 7 keeps it off OUTCOUNT, and the
+  // higher and lower address bits are left out, because every other address
+  // with word 2 fails and its read data is undefined.
+  assign status_pending = out_pending & (access_address[7:2] == 6'd2);
   assign bridge_error   = counter_select ? core_in_reset : access_error;
 
   sru_stream_counters u_counters (
diff -ruN a/rtl/sru_output_buffer.sv b/rtl/sru_output_buffer.sv
--- a/rtl/sru_output_buffer.sv	2026-12-27 05:07:23.349603935 +0000
+++ b/rtl/sru_output_buffer.sv	2026-12-27 05:10:51.824389034 +0000
@@ -13,7 +13,8 @@
   output logic                   out_valid,
   input  logic                   out_ready,
   output logic [55:0]            out_data,
-  output logic                   word_read
+  output logic                   word_read,
+  output logic                   pending
 );
 
   logic [55:0] collected [4];
@@ -24,6 +25,9 @@
   logic        read_valid;
   logic [1:0]  read_slot;
   logic [55:0] read_data;
+  logic        ring_ready;
+  logic        ring_unread;
+  logic        fifo_holds;
 
   // collector
   sru_clock_gate u_collect_gate (
@@ -62,7 +66,9 @@
     .fifo_head   (fifo_head),
     .read_valid  (read_valid),
     .read_slot   (read_slot),
-    .read_data   (read_data)
+    .read_data   (read_data),
+    .ready       (ring_ready),
+    .unread      (ring_unread)
   );
 
   sru_output_fifo u_fifo (
@@ -75,9 +81,21 @@
     .head       (fifo_head),
     .out_valid  (out_valid),
     .out_ready  (out_ready),
-    .out_data   (out_data)
+    .out_data   (out_data),
+    .holds      (fifo_holds)
   );
 
   assign word_read = read_valid;
 
+  // Beats not yet taken: in the collector, in the ring, in the SRAM read
+  // stage, in the FIFO or on the port. A word that the ring holds outside
+  // the reader's window has four words ahead of it in the read stage and the
+  // FIFO, so the ring's ready flag stands in for its word count here and no
+  // new subtractor is needed.
+  assign pending = write_valid | ring_ready | read_valid | fifo_holds;
+
+  // Checks
+  ring_words_pending : assert property (@(posedge clk) disable iff (core_reset)
+    ring_unread |-> pending);
+
 endmodule
diff -ruN a/rtl/sru_output_fifo.sv b/rtl/sru_output_fifo.sv
--- a/rtl/sru_output_fifo.sv	2026-12-27 05:07:23.349663558 +0000
+++ b/rtl/sru_output_fifo.sv	2026-12-27 05:07:31.222404246 +0000
@@ -12,7 +12,8 @@
   output logic [2:0]  head,
   output logic        out_valid,
   input  logic        out_ready,
-  output logic [55:0] out_data
+  output logic [55:0] out_data,
+  output logic        holds
 );
 
   logic [55:0] entry [4];
@@ -65,6 +66,8 @@
     end
   end
 
+  assign holds = (|filled) | out_valid;
+
   always_ff @(posedge clk) begin
     if (load) begin
       out_data <= entry[head[1:0]];
diff -ruN a/rtl/sru_output_ring.sv b/rtl/sru_output_ring.sv
--- a/rtl/sru_output_ring.sv	2026-12-27 05:07:23.349723220 +0000
+++ b/rtl/sru_output_ring.sv	2026-12-27 05:10:51.818539461 +0000
@@ -12,7 +12,9 @@
   input  logic [2:0]  fifo_head,
   output logic        read_valid,
   output logic [1:0]  read_slot,
-  output logic [55:0] read_data
+  output logic [55:0] read_data,
+  output logic        ready,
+  output logic        unread
 );
 
   logic [9:0]  write_pointer;
@@ -92,5 +94,7 @@
   );
 
   assign read_data = read_odd ? odd_rdata[55:0] : even_rdata[55:0];
+  assign ready     = first_ready;
+  assign unread    = ring_words != 10'd0;
 
 endmodule
diff -ruN a/rtl/sru_regs.sv b/rtl/sru_regs.sv
--- a/rtl/sru_regs.sv	2026-12-27 05:07:23.360062772 +0000
+++ b/rtl/sru_regs.sv	2026-12-27 05:07:31.216917999 +0000
@@ -33,7 +33,7 @@
   output logic                         core_in_reset
 );
 
-  localparam logic [23:0] UNIT_ID = 24'h535201;
+  localparam logic [23:0] UNIT_ID = 24'h535202;
 
   logic [1:0]  reset_tail;
   logic [4:0]  word;
