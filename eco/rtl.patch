diff -ruN a/rtl/sru.sv b/rtl/sru.sv
--- a/rtl/sru.sv	2026-12-26 07:14:03.531801172 +0000
+++ b/rtl/sru.sv	2026-12-26 07:14:03.704949535 +0000
@@ -129,7 +129,9 @@
     .tbl_row        (tbl_row),
     .tbl_wdata      (tbl_wdata),
     .tbl_done       (tbl_done),
-    .tbl_rdata      (tbl_rdata)
+    .tbl_rdata      (tbl_rdata),
+    .out_valid      (out_valid),
+    .out_ready      (out_ready)
   );
 
   // Input buffer and sequencer
diff -ruN a/rtl/sru_control.sv b/rtl/sru_control.sv
--- a/rtl/sru_control.sv	2026-12-26 07:14:03.532129178 +0000
+++ b/rtl/sru_control.sv	2026-12-26 07:14:03.704461680 +0000
@@ -1,4 +1,5 @@
-// APB slave, register access handshake and register file
+// APB slave, register access handshake, register file and the output
+// stream counters
 module sru_control
   import sru_pkg::*;
 (
@@ -26,7 +27,9 @@
   output logic [5:0]                   tbl_row,
   output logic [ROW_W-1:0]             tbl_wdata,
   input  logic                         tbl_done,
-  input  logic [ROW_W-1:0]             tbl_rdata
+  input  logic [ROW_W-1:0]             tbl_rdata,
+  input  logic                         out_valid,
+  input  logic                         out_ready
 );
 
   // APB side to core side
@@ -50,6 +53,18 @@
   logic [31:0] access_rdata;
   logic        command_done;
 
+  // output stream counters
+  logic        core_in_reset;
+  logic        counter_select;
+  logic        counter_write;
+  logic        clear_count;
+  logic        clear_stall;
+  logic [31:0] out_count;
+  logic [31:0] stall_count;
+  logic [31:0] counter_rdata;
+  logic [31:0] bridge_rdata;
+  logic        bridge_error;
+
   sru_apb_slave u_apb (
     .apb_pclk        (apb_pclk),
     .apb_reset       (apb_reset),
@@ -86,9 +101,9 @@
     .access_address  (access_address),
     .access_write    (access_write),
     .access_wdata    (access_wdata),
-    .access_error    (access_error),
+    .access_error    (bridge_error),
     .access_wait     (access_wait),
-    .access_rdata    (access_rdata),
+    .access_rdata    (bridge_rdata),
     .command_done    (command_done)
   );
 
@@ -114,7 +129,32 @@
     .tbl_row        (tbl_row),
     .tbl_wdata      (tbl_wdata),
     .tbl_done       (tbl_done),
-    .tbl_rdata      (tbl_rdata)
+    .tbl_rdata      (tbl_rdata),
+    .counter_select (counter_select),
+    .core_in_reset  (core_in_reset)
+  );
+
+  // OUTCOUNT at 0x088 and STALLCOUNT at 0x08C. The register file takes
+  // these offsets as unmapped, so the select here overrides its read data
+  // and error, and a write of either clears it.
+  assign counter_select = (access_address[11:3] == 9'h011) & (access_address[1:0] == 2'd0);
+  assign counter_write  = access & access_write & counter_select & ~core_in_reset;
+  assign clear_count    = counter_write & ~access_address[2];
+  assign clear_stall    = counter_write & access_address[2];
+  assign counter_rdata  = access_address[2] ? stall_count : out_count;
+  assign bridge_rdata   = counter_select ? counter_rdata : access_rdata;
+  assign bridge_error   = counter_select ? core_in_reset : access_error;
+
+  sru_stream_counters u_counters (
+    .clk         (clk),
+    .core_reset  (core_reset),
+    .scan_en     (scan_en),
+    .out_valid   (out_valid),
+    .out_ready   (out_ready),
+    .clear_count (clear_count),
+    .clear_stall (clear_stall),
+    .out_count   (out_count),
+    .stall_count (stall_count)
   );
 
 endmodule
diff -ruN a/rtl/sru_regs.sv b/rtl/sru_regs.sv
--- a/rtl/sru_regs.sv	2026-12-26 07:14:03.532518689 +0000
+++ b/rtl/sru_regs.sv	2026-12-26 07:14:03.704753347 +0000
@@ -28,7 +28,9 @@
   output logic [5:0]                   tbl_row,
   output logic [ROW_W-1:0]             tbl_wdata,
   input  logic                         tbl_done,
-  input  logic [ROW_W-1:0]             tbl_rdata
+  input  logic [ROW_W-1:0]             tbl_rdata,
+  input  logic                         counter_select,
+  output logic                         core_in_reset
 );
 
   localparam logic [23:0] UNIT_ID = 24'h535201;
@@ -53,7 +55,6 @@
   logic        value_fetch;
   logic        write_ok;
   logic        fetch_load;
-  logic        core_in_reset;
   logic        status_error;
   logic        pset_written;
   logic        trow_written;
@@ -136,7 +137,7 @@
       if (write_ok & select_ctrl) begin
         cfg_enable <= access_wdata[0];
       end
-      if (access & access_error & ~core_in_reset) begin
+      if (access & access_error & ~core_in_reset & ~counter_select) begin
         status_error <= 1'b1;
       end else if (write_ok & select_status & access_wdata[8]) begin
         status_error <= 1'b0;
diff -ruN a/rtl/sru_stream_counters.sv b/rtl/sru_stream_counters.sv
--- a/rtl/sru_stream_counters.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/sru_stream_counters.sv	2026-12-26 07:14:03.539826143 +0000
@@ -0,0 +1,77 @@
+// Counters of the output stream, read through the register file. OUTCOUNT
+// counts a coefficient when its fourth beat is taken and wraps; STALLCOUNT
+// counts cycles with out_valid high and out_ready low and holds at all ones.
+// A clear wins over an event in the same cycle.
+module sru_stream_counters #(
+  parameter int WIDTH = 32
+) (
+  input  logic             clk,
+  input  logic             core_reset,
+  input  logic             scan_en,
+  input  logic             out_valid,
+  input  logic             out_ready,
+  input  logic             clear_count,
+  input  logic             clear_stall,
+  output logic [WIDTH-1:0] out_count,
+  output logic [WIDTH-1:0] stall_count
+);
+
+  logic [1:0] beat;
+  logic       take;
+  logic       stall;
+  logic       count_enable;
+  logic       stall_enable;
+  logic       count_clock;
+  logic       stall_clock;
+
+  assign take  = out_valid & out_ready;
+  assign stall = out_valid & ~out_ready;
+
+  // beat of the coefficient on the port
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      beat <= 2'd0;
+    end else if (take) begin
+      beat <= beat + 2'd1;
+    end
+  end
+
+  // coefficients delivered
+  assign count_enable = (take & (beat == 2'd3)) | clear_count;
+
+  sru_clock_gate u_count_gate (
+    .clk       (clk),
+    .enable    (count_enable),
+    .reset     (core_reset),
+    .scan_en   (scan_en),
+    .gated_clk (count_clock)
+  );
+
+  always_ff @(posedge count_clock) begin
+    if (core_reset | clear_count) begin
+      out_count <= '0;
+    end else begin
+      out_count <= out_count + WIDTH'(1);
+    end
+  end
+
+  // stalled cycles
+  assign stall_enable = (stall & ~(&stall_count)) | clear_stall;
+
+  sru_clock_gate u_stall_gate (
+    .clk       (clk),
+    .enable    (stall_enable),
+    .reset     (core_reset),
+    .scan_en   (scan_en),
+    .gated_clk (stall_clock)
+  );
+
+  always_ff @(posedge stall_clock) begin
+    if (core_reset | clear_stall) begin
+      stall_count <= '0;
+    end else begin
+      stall_count <= stall_count + WIDTH'(1);
+    end
+  end
+
+endmodule
