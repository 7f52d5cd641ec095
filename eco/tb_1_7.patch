--- a/tb/sru_interface_tb.sv
+++ b/tb/sru_interface_tb.sv
@@ -13,8 +13,11 @@
   localparam int MAX_ERRORS       = 20;
 
   // The edges of a clock that sample its reset input low, counted from 1.
-  // Up to this edge the ports still run as in normal operation.
-  localparam int RESET_LAG = 3;
+  // Up to RESET_LAG, out_valid and PREADY still run as in normal operation.
+  // in_ready is gated by the synchronized reset itself and falls one edge
+  // earlier, so it runs as normal only up to IN_READY_LAG.
+  localparam int RESET_LAG    = 3;
+  localparam int IN_READY_LAG = 2;
 
   // ports
   logic         clk;
@@ -154,12 +157,17 @@
     $asserton;
   end
 
-  // Stream ports at every clk edge. Edges that sample rst_n low are counted,
-  // and from edge RESET_LAG + 1 on both outputs must be low.
+  // Stream ports at every clk edge. Edges that sample rst_n low are counted.
+  // in_ready must be low from edge IN_READY_LAG + 1 on and out_valid from
+  // edge RESET_LAG + 1 on.
   int core_low_edges     = 0;
   bit stream_armed       = 1'b0;
   bit expect_stream_low  = 1'b0;
 
+  // resets with in_valid high at edge IN_READY_LAG + 1, and beats taken there
+  int edge_valid_resets  = 0;
+  int edge_taken_beats   = 0;
+
   always @(posedge clk) begin
     cycle <= cycle + 1;
     if (!rst_n) begin
@@ -170,8 +178,17 @@
 
     if (stream_armed) begin
       if ($isunknown({in_ready, out_valid})) fail($sformatf("in_ready %b, out_valid %b unknown", in_ready, out_valid));
-      if (core_low_edges > RESET_LAG && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
-        fail($sformatf("in_ready %b, out_valid %b at edge %0d that samples rst_n low", in_ready, out_valid, core_low_edges));
+      if (core_low_edges == IN_READY_LAG + 1 && in_valid === 1'b1) edge_valid_resets++;
+      if (core_low_edges > IN_READY_LAG && in_ready !== 1'b0) begin
+        if (core_low_edges == IN_READY_LAG + 1 && in_valid === 1'b1 && in_ready === 1'b1) begin
+          edge_taken_beats++;
+          fail($sformatf("beat taken at edge %0d that samples rst_n low", core_low_edges));
+        end else begin
+          fail($sformatf("in_ready %b at edge %0d that samples rst_n low", in_ready, core_low_edges));
+        end
+      end
+      if (core_low_edges > RESET_LAG && out_valid !== 1'b0) begin
+        fail($sformatf("out_valid %b at edge %0d that samples rst_n low", out_valid, core_low_edges));
       end
       if (rst_n && expect_stream_low && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
         fail($sformatf("in_ready %b, out_valid %b after rst_n rose, before the unit is enabled", in_ready, out_valid));
@@ -185,16 +202,20 @@
   end
 
   // Input source. It sends input_beats from beat 0 up to source_end, and
-  // restarts at beat 0 after a core reset. Its own reset lags rst_n as the
-  // unit's does, so beats go on moving at the first edges of a reset.
+  // restarts at beat 0 after a core reset. Its own reset lags rst_n as
+  // out_valid does, so beats go on moving at the first edges of a reset.
+  // With source_holds set it keeps offering its beat while rst_n is low and
+  // restarts only when rst_n rises.
   int source_beat      = 0;
   int source_end       = 0;
   int source_low_edges = 0;
   int beats_taken      = 0;
+  bit source_holds     = 1'b0;
 
   always @(posedge clk) begin
+    if (rst_n && source_low_edges > RESET_LAG) source_beat = 0;
     source_low_edges = rst_n ? 0 : source_low_edges + 1;
-    if (source_low_edges > RESET_LAG) begin
+    if (source_low_edges > RESET_LAG && !source_holds) begin
       in_valid <= 1'b0;
       source_beat = 0;
     end else begin
@@ -385,9 +406,10 @@
   endtask
 
   // Core reset in mid-traffic: in_ready high with beats moving, out_valid
-  // held high under out_ready low. Both must stay as they are at the first
-  // RESET_LAG edges that sample rst_n low, and the monitor holds them low
-  // from there until the unit is enabled again.
+  // held high under out_ready low. in_ready must stay high at the first
+  // IN_READY_LAG edges that sample rst_n low, and out_valid with its beat at
+  // the first RESET_LAG. The monitor holds both low from there until the
+  // unit is enabled again.
   task automatic core_reset_at(input real offset);
     logic [55:0] held;
     int          moved;
@@ -415,13 +437,16 @@
     fall_time = $realtime;
     for (int edge_number = 1; edge_number <= RESET_LAG; edge_number++) begin
       @(posedge clk);
-      if (in_ready !== 1'b1 || out_valid !== 1'b1 || out_data !== held) begin
-        fail($sformatf("edge %0d that samples rst_n low: in_ready %b, out_valid %b, out_data %h, expected 1, 1, %h", edge_number, in_ready, out_valid, out_data, held));
+      if (edge_number <= IN_READY_LAG && in_ready !== 1'b1) begin
+        fail($sformatf("edge %0d that samples rst_n low: in_ready %b, expected 1", edge_number, in_ready));
+      end
+      if (out_valid !== 1'b1 || out_data !== held) begin
+        fail($sformatf("edge %0d that samples rst_n low: out_valid %b, out_data %h, expected 1, %h", edge_number, out_valid, out_data, held));
       end
     end
     #(RESET_CYCLES * period_ns - ($realtime - fall_time));
     rst_n = 1'b1;
-    $display("%s: in_ready and out_valid ran for %0d edges, %0d beats taken at them", phase, RESET_LAG, beats_taken - moved);
+    $display("%s: in_ready ran for %0d edges and out_valid for %0d, %0d beats taken at them", phase, IN_READY_LAG, RESET_LAG, beats_taken - moved);
 
     // The source offers beat 0 again and the sink is ready, so only the
     // disabled unit holds the stream ports low.
@@ -436,6 +461,62 @@
     beats_taken = 0;
   endtask
 
+  // Core reset under a source that holds in_valid high: the unit enabled, a
+  // block half taken and out_ready high, so a beat is taken at every edge up
+  // to the reset. Beats are still taken at the first IN_READY_LAG edges that
+  // sample rst_n low, and the monitor fails one taken at the edge after.
+  task automatic held_input_reset(input real offset, input int beat);
+    int      waited;
+    int      moved;
+    realtime fall_time;
+
+    phase = $sformatf("rst_n at %0.2f cycle after an edge, at beat %0d, in_valid held", offset, beat);
+    out_ready    <= #(DRIVE_DELAY) 1'b1;
+    source_end   = 2 * BLOCK_BEATS;
+    source_holds = 1'b1;
+
+    // Full rate for RESET_CYCLES edges up to the reset, so that the beat
+    // offered when rst_n falls is the given one. The source counts at rising
+    // edges, so its count is read at falling ones.
+    waited = 0;
+    while (source_beat < beat - RESET_CYCLES) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 20000) begin
+        fail($sformatf("the source never reached beat %0d", beat));
+        source_holds = 1'b0;
+        return;
+      end
+    end
+    for (int edge_number = RESET_CYCLES; edge_number > 0; edge_number--) begin
+      @(posedge clk);
+      if (in_valid !== 1'b1 || in_ready !== 1'b1) begin
+        fail($sformatf("%0d edges before the reset: in_valid %b, in_ready %b, expected a beat taken", edge_number, in_valid, in_ready));
+      end
+    end
+
+    #(offset * period_ns);
+    moved     = beats_taken;
+    rst_n     = 1'b0;
+    fall_time = $realtime;
+    for (int edge_number = 1; edge_number <= IN_READY_LAG + 1; edge_number++) begin
+      @(posedge clk);
+      if (in_valid !== 1'b1) fail($sformatf("in_valid low at edge %0d that samples rst_n low", edge_number));
+      if (edge_number <= IN_READY_LAG && in_ready !== 1'b1) begin
+        fail($sformatf("edge %0d that samples rst_n low: in_ready %b, expected 1", edge_number, in_ready));
+      end
+    end
+    #(RESET_CYCLES * period_ns - ($realtime - fall_time));
+    rst_n        = 1'b1;
+    source_holds = 1'b0;
+    $display("%s: %0d beats taken while rst_n was low", phase, beats_taken - moved);
+
+    repeat (16) @(posedge clk);
+    check_register(ADDR_CTRL, 32'h0);
+    write_moduli();
+    enable_unit();
+  endtask
+
   // APB reset while an access is answered. The access would complete at
   // edge C, and apb_presetn is first sampled low at edge C - lead. The
   // response reaches the master exactly when C is one of the first
@@ -630,6 +711,11 @@
     core_reset_at(0.3);
     core_reset_at(0.8);
 
+    held_input_reset(0.2, BLOCK_BEATS / 2);
+    held_input_reset(0.4, BLOCK_BEATS + BLOCK_BEATS / 2 + 1);
+    held_input_reset(0.6, BLOCK_BEATS / 2 + 2);
+    held_input_reset(0.8, BLOCK_BEATS + BLOCK_BEATS / 2 + 3);
+
     for (int lead = 0; lead <= latency; lead++) apb_reset_ahead(lead, latency);
     for (int start = 1; start <= RESET_LAG + 2; start++) apb_release_access(start, latency);
 
@@ -638,6 +724,8 @@
     check_register(ADDR_CTRL, 32'h0000_0001);
     repeat (4) @(posedge apb_pclk);
     $display("PREADY: high at %0d edges, low at all %0d edges with PSEL low", pready_edges, idle_edges);
+    $display("in_ready at edge %0d: in_valid high in %0d resets, %0d beats taken", IN_READY_LAG + 1, edge_valid_resets, edge_taken_beats);
+    if (edge_valid_resets == 0) fail($sformatf("in_valid high at edge %0d of no reset", IN_READY_LAG + 1));
     finish_bench();
   end
 
--- a/tb/sru_tb.sv
+++ b/tb/sru_tb.sv
@@ -15,11 +15,13 @@
   localparam int SETTLE_CYCLES    = 8;
   localparam int STALL_BLOCKS     = 32;
 
-  // A reset reaches in_ready, out_valid and apb_pready through a two-flop
-  // synchronizer and a register, so the first three edges that sample it low
-  // may still move beats. Those are checked against the model, and the
-  // outputs must be low from the fourth edge on.
-  localparam int RESET_LAG = 3;
+  // A reset reaches out_valid and apb_pready through a two-flop synchronizer
+  // and a register, so they may still move beats at the first three edges
+  // that sample it low and must be low from the fourth on. in_ready is gated
+  // by the synchronized reset itself and must be low from the third. Beats
+  // moved at those edges are checked against the model.
+  localparam int RESET_LAG    = 3;
+  localparam int IN_READY_LAG = 2;
 
   typedef struct packed {
     int set_index;
@@ -372,8 +374,11 @@
         expect_in_ready_low = 1'b1;
         expect_no_output    = 1'b1;
       end
-      if (reset_low_edges > RESET_LAG && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
-        fail($sformatf("in_ready %b, out_valid %b while the core is in reset", in_ready, out_valid));
+      if (reset_low_edges > IN_READY_LAG && in_ready !== 1'b0) begin
+        fail($sformatf("in_ready %b at edge %0d that samples rst_n low", in_ready, reset_low_edges));
+      end
+      if (reset_low_edges > RESET_LAG && out_valid !== 1'b0) begin
+        fail($sformatf("out_valid %b while the core is in reset", out_valid));
       end
     end else begin
       if (reset_low_edges != 0) edges_after_reset = 0;
