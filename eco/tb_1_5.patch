diff -ruN a/tb/sru_tb.sv b/tb/sru_tb.sv
--- a/tb/sru_tb.sv	2026-12-27 05:31:24.369383337 +0000
+++ b/tb/sru_tb.sv	2026-12-27 05:45:04.631029305 +0000
@@ -31,9 +31,20 @@
     SINK_RANDOM,
     SINK_NINE_IN_TEN,
     SINK_STOPPED,
-    SINK_PULSE
+    SINK_PULSE,
+    SINK_COUNTED
   } sink_mode_t;
 
+  // directed cases of STATUS.OUTPEND, each with its own tally of reads
+  typedef enum int {
+    CASE_NONE,
+    CASE_FILLING,
+    CASE_DRAIN,
+    CASE_STALLS,
+    CASE_RESET,
+    CASE_COUNT
+  } outpend_case_t;
+
   // One counter access as the bench saw it, in clk edges: start is the first
   // edge after apb_penable rises, finish the first after apb_pready is seen.
   typedef struct packed {
@@ -44,6 +55,14 @@
     logic [31:0] value;
   } counter_access_t;
 
+  // One STATUS read, placed as the counter accesses are
+  typedef struct packed {
+    longint        start;
+    longint        finish;
+    logic [31:0]   value;
+    outpend_case_t directed;
+  } status_read_t;
+
   // ports
   logic         clk;
   logic         rst_n;
@@ -163,6 +182,18 @@
   longint          pulse_cycle      = -1;
   int              pulse_offset     = -1;
   bit              counter_sweep    = 1'b0;
+  int              counter_places [$];
+
+  // output pending
+  // Each clk edge leaves one entry: bit 0 for out_valid, bit 1 for fewer
+  // beats taken than four for each coefficient accepted before that edge.
+  logic [1:0]      pending_events [$];
+  longint          beats_accepted   = 0;
+  longint          beats_delivered  = 0;
+  status_read_t    status_reads [$];
+  longint          sink_allowance   = 0;
+  outpend_case_t   outpend_case     = CASE_NONE;
+  bit              outpend_case_run [CASE_COUNT] = '{default: 1'b0};
 
   // checks
   function automatic void finish_bench();
@@ -392,6 +423,16 @@
     stream_events.push_back({held, stalled && !held, taken && !held && counter_beat == 3});
     if (taken && !held) counter_beat = (counter_beat + 1) % 4;
 
+    // Beats owed restart with the counters. Four input beats make one
+    // coefficient, and four output beats carry its results.
+    if (held) begin
+      beats_accepted  = 0;
+      beats_delivered = 0;
+    end
+    pending_events.push_back({beats_delivered < 4 * (beats_accepted / 4), out_valid === 1'b1});
+    if (taken && !held) beats_delivered++;
+    if (in_valid === 1'b1 && in_ready === 1'b1 && !held) beats_accepted++;
+
     case (sink_mode)
       SINK_READY:       out_ready <= 1'b1;
       SINK_STOPPED:     out_ready <= 1'b0;
@@ -400,6 +441,10 @@
         out_ready <= cycle + 1 == pulse_cycle
                      || (pulse_offset >= 0 && apb_in_access && cycle + 1 == apb_start_cycle + pulse_offset);
       end
+      SINK_COUNTED: begin
+        if (taken && sink_allowance > 0) sink_allowance--;
+        out_ready <= sink_allowance > 0;
+      end
       default: begin
         sink_random = next_random(sink_random);
         out_ready <= (sink_random % 100) < sink_ready_percent;
@@ -499,8 +544,21 @@
     error     = apb_error;
     answered  = apb_answered;
     if (address == ADDR_OUTCOUNT || address == ADDR_STALLCOUNT) record_counter_access(write, address, read_data, error, answered);
+
+    // A read that starts right after apb_presetn is held until the reset's
+    // third edge, so its access cycle is not at the usual place.
+    if (address == ADDR_STATUS && !write && answered && error === 1'b0 && !immediate) record_status_read(read_data);
   endtask
 
+  function automatic void record_status_read(input logic [31:0] value);
+    status_read_t read;
+    read.start    = apb_start_cycle;
+    read.finish   = apb_finish_cycle;
+    read.value    = value;
+    read.directed = outpend_case;
+    status_reads.push_back(read);
+  endfunction
+
   // Every counter access that completes without PSLVERR is kept for the
   // replay at the end of the run.
   function automatic void record_counter_access(input bit write, input logic [11:0] address, input logic [31:0] value,
@@ -700,10 +758,12 @@
 
   // reads at random spacing while the streams run
   task automatic read_counters_in_flight(input int spacing);
+    logic [31:0] data;
     while (source_blocks.size() != 0 || expected_blocks.size() != 0) begin
       counter_random = next_random(counter_random);
       wait_cycles(spacing + int'(counter_random % spacing));
       read_counters();
+      read_register(ADDR_STATUS, data);
     end
   endtask
 
@@ -843,6 +903,7 @@
         best = offset;
       end
     end
+    counter_places = places;
     if (places.size() == 0) begin
       void'(replay_counters(best, 1'b1));
       fail($sformatf("no place of the access cycle explains every counter access, at best %0d of %0d agree", most, counter_accesses.size()));
@@ -855,6 +916,127 @@
     if (counter_sweep && places.size() != 1) fail("the counter sweep left the access cycle undecided");
   endfunction
 
+  // STATUS.OUTPEND
+  function automatic longint beats_owed();
+    return longint'(expected_blocks.size()) * BLOCK_BEATS - expected_beat;
+  endfunction
+
+  task automatic take_beats(input longint count);
+    longint start;
+    start          = cycle;
+    sink_allowance = count;
+    sink_mode      = SINK_COUNTED;
+    while (sink_allowance > 0 && cycle - start < 20000) @(posedge clk);
+    if (sink_allowance > 0) fail($sformatf("%0d of %0d output beats not taken", sink_allowance, count));
+    sink_mode = SINK_STOPPED;
+  endtask
+
+  task automatic begin_outpend_case(input outpend_case_t directed);
+    outpend_case                = directed;
+    outpend_case_run[directed] = 1'b1;
+  endtask
+
+  function automatic string outpend_case_name(input outpend_case_t directed);
+    case (directed)
+      CASE_FILLING: return "first block filling";
+      CASE_DRAIN:   return "drain with out_ready low";
+      CASE_STALLS:  return "stalls on out_ready";
+      CASE_RESET:   return "core reset with results pending";
+      default:      return "other";
+    endcase
+  endfunction
+
+  // In its access cycle a read must show OUTPEND whenever out_valid is high,
+  // and with IDLE high exactly when beats are still owed.
+  function automatic bit outpend_agrees(input status_read_t read, input int place);
+    logic [1:0] seen;
+    if (read.start + place >= pending_events.size()) return 1'b0;
+    seen = pending_events[read.start + place];
+    if (seen[0] && read.value[STATUS_OUTPEND] !== 1'b1) return 1'b0;
+    if (read.value[STATUS_IDLE] && read.value[STATUS_OUTPEND] !== seen[1]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Every STATUS read is replayed at the places of the access cycle that the
+  // counters left, or at every place of the access if they left none.
+  function automatic void check_outpend();
+    int         places [$];
+    int         agreeing [$];
+    int         window;
+    int         agreed;
+    int         most;
+    int         best;
+    int         place;
+    string      where;
+    int         high [CASE_COUNT];
+    int         low [CASE_COUNT];
+    int         left_open [CASE_COUNT];
+    logic [1:0] seen;
+
+    if (status_reads.size() == 0) begin
+      fail("no STATUS read completed");
+      return;
+    end
+    if (counter_places.size() != 0) begin
+      places = counter_places;
+    end else begin
+      window = int'(status_reads[0].finish - status_reads[0].start);
+      foreach (status_reads[n]) begin
+        if (status_reads[n].finish - status_reads[n].start < window) window = int'(status_reads[n].finish - status_reads[n].start);
+      end
+      for (int offset = 0; offset < window; offset++) places.push_back(offset);
+    end
+
+    // place of the access cycle
+    most = -1;
+    best = places[0];
+    foreach (places[k]) begin
+      agreed = 0;
+      foreach (status_reads[n]) agreed += outpend_agrees(status_reads[n], places[k]);
+      if (agreed == status_reads.size()) agreeing.push_back(places[k]);
+      if (agreed > most) begin
+        most = agreed;
+        best = places[k];
+      end
+    end
+    if (agreeing.size() == 0) begin
+      foreach (status_reads[n]) begin
+        if (!outpend_agrees(status_reads[n], best)) begin
+          seen = (status_reads[n].start + best < pending_events.size()) ? pending_events[status_reads[n].start + best] : 2'b00;
+          fail($sformatf("STATUS read at cycle %0d returned %h, with out_valid %b and beats %s in its access cycle at edge %0d after apb_penable rises",
+                         status_reads[n].start, status_reads[n].value, seen[0], seen[1] ? "owed" : "not owed", best));
+          break;
+        end
+      end
+      fail($sformatf("OUTPEND agrees with the ports in %0d of %0d STATUS reads at best", most, status_reads.size()));
+      return;
+    end
+
+    // tally by directed case, at the first place that agrees
+    place = agreeing[0];
+    for (int c = 0; c < CASE_COUNT; c++) begin
+      high[c] = 0;
+      low[c]  = 0;
+      left_open[c] = 0;
+    end
+    foreach (status_reads[n]) begin
+      seen = pending_events[status_reads[n].start + place];
+      if (!seen[0] && !status_reads[n].value[STATUS_IDLE]) left_open[status_reads[n].directed]++;
+      else if (status_reads[n].value[STATUS_OUTPEND]) high[status_reads[n].directed]++;
+      else low[status_reads[n].directed]++;
+    end
+    if (agreeing.size() == 1) where = $sformatf("edge %0d", place);
+    else where = $sformatf("any of %0d edges from %0d to %0d", agreeing.size(), place, agreeing[agreeing.size() - 1]);
+    note($sformatf("%0d STATUS reads agree with OUTPEND, with the access cycle ending at %s after apb_penable rises",
+                   status_reads.size(), where));
+    for (int c = 0; c < CASE_COUNT; c++) begin
+      if (c != CASE_NONE && !outpend_case_run[c]) continue;
+      note($sformatf("outpend reads, %s: %0d high, %0d low, %0d left open with IDLE and out_valid low",
+                     outpend_case_name(outpend_case_t'(c)), high[c], low[c], left_open[c]));
+      if (c != CASE_NONE && (high[c] == 0 || low[c] == 0)) fail($sformatf("%s did not see OUTPEND both high and low", outpend_case_name(outpend_case_t'(c))));
+    end
+  endfunction
+
   task automatic check_counters_at_end();
     logic [31:0] out_count;
     logic [31:0] stall_count;
@@ -1390,6 +1572,7 @@
     access_after_apb_reset(32'h001, 32'h101);
     check_register(ADDR_FLAGS, 32'h00FF_FF01);
     read_counters();
+    check_register(ADDR_STATUS, 32'h1, 32'h101);
     wait_results();
 
     // both together, asserted and released in three orders
@@ -1429,10 +1612,13 @@
     end
 
     note("core reset while only results are left, then another set");
+    begin_outpend_case(CASE_RESET);
     sink_mode = SINK_STOPPED;
     send(0, 4);
     wait_taken(beats_taken + BLOCK_BEATS);
     wait_cycles(400);
+    wait_idle();
+    check_register(ADDR_STATUS, 32'h7);
     read_counters();
     write_register(ADDR_STALLCOUNT, 32'h0);
     read_counters();
@@ -1441,6 +1627,8 @@
     sink_mode = SINK_READY;
     wait_cycles(300);
     check_counters_zero();
+    check_register(ADDR_STATUS, 32'h2);
+    outpend_case = CASE_NONE;
     restart_set(1);
     send(1, 1);
     send(1, 0);
@@ -1547,7 +1735,7 @@
           apb_reset();
         end
       join
-      access_after_apb_reset(32'h002, 32'h103);
+      access_after_apb_reset(32'h002, 32'h107);
       read_register(ADDR_PSET, data);
       if (answered && (error || data !== 32'h6)) fail($sformatf("write answered before apb_presetn: PSLVERR %b, PSET %h", error, data));
       if (data !== 32'h1 && data !== 32'h6) fail($sformatf("PSET reads %h after an APB reset during its write", data));
@@ -1576,12 +1764,14 @@
 
   // out_ready low one cycle in ten (DR-3)
   task automatic test_out_stall();
-    longint first;
-    longint last;
-    longint span;
-    int     missed;
-    int     beats;
-    real    rate;
+    longint      first;
+    longint      last;
+    longint      span;
+    int          missed;
+    int          beats;
+    real         rate;
+    longint      start;
+    logic [31:0] status;
 
     load_rows(0);
     load_moduli(0);
@@ -1615,19 +1805,71 @@
     note($sformatf("out_ready low one cycle in ten: %0.2f%% of full rate, out_valid low in %0d cycles with out_ready high", 100.0 * rate, missed));
     if (lanes == 2 && missed != 0) fail($sformatf("output lost %0d cycles with out_ready high, %0.2f%% of full rate", missed, 100.0 * rate));
     if (lanes == 1 && rate < 0.9) fail($sformatf("output at %0.2f%% of full rate, expected 90%%", 100.0 * rate));
+
+    // a block's results held, let through under stalls, the last beat alone
+    begin_outpend_case(CASE_STALLS);
+    sink_mode = SINK_STOPPED;
+    send(0, 0);
+    wait_taken(beats_taken + BLOCK_BEATS);
+    wait_idle();
+    check_register(ADDR_STATUS, 32'h7);
+    sink_mode          = SINK_RANDOM;
+    sink_ready_percent = 20;
+    start              = cycle;
+    while (beats_owed() > 16 && cycle - start < 20000 && !finished) begin
+      read_register(ADDR_STATUS, status);
+      if (beats_owed() > 0 && status !== 32'h7) fail($sformatf("STATUS reads %h with %0d result beats left", status, beats_owed()));
+    end
+    sink_mode = SINK_STOPPED;
+    wait_cycles(2);
+    take_beats(beats_owed() - 1);
+    check_register(ADDR_STATUS, 32'h7);
+    take_beats(1);
+    check_register(ADDR_STATUS, 32'h3);
+    outpend_case = CASE_NONE;
+    sink_mode    = SINK_READY;
+    wait_results();
   endtask
 
   // reset from a random start state, then blocks checked (DR-4)
   task automatic test_random_start();
+    longint start;
+    longint blocks;
+
     check_reset_values();
     wait_cycles(100);
     load_rows(5);
     load_moduli(5);
     enable_unit();
-    sink_mode = SINK_READY;
+
+    // The first block pauses in a coefficient, and the second pauses with
+    // the first one's results held on the port.
+    begin_outpend_case(CASE_FILLING);
+    sink_mode         = SINK_STOPPED;
+    source_pause_beat = 130;
+    blocks            = blocks_taken;
+    check_register(ADDR_STATUS, 32'h3);
     send(5, 0);
     send(5, 1);
+    start = cycle;
+    while (source_beat != 130 && cycle - start < 2000) @(posedge clk);
+    if (source_beat != 130) fail("the first block did not reach its pause");
+    for (int n = 0; n < 3; n++) check_register(ADDR_STATUS, 32'h1, 32'h3);
+    source_pause_beat = 70;
+    start = cycle;
+    while (!(blocks_taken == blocks + 1 && source_beat == 70) && cycle - start < 2000) @(posedge clk);
+    if (blocks_taken != blocks + 1 || source_beat != 70) fail("the second block did not reach its pause");
+    wait_output_offered();
+    check_register(ADDR_STATUS, 32'h5);
+    source_pause_beat = -1;
+    start = cycle;
+    while (source_blocks.size() != 0 && cycle - start < 2000) @(posedge clk);
+    wait_idle();
+    check_register(ADDR_STATUS, 32'h7);
+    sink_mode = SINK_READY;
     wait_results();
+    check_register(ADDR_STATUS, 32'h3);
+    outpend_case = CASE_NONE;
   endtask
 
   // disable with a block begun and the other bank full, then a new set
@@ -1672,11 +1914,11 @@
     start = cycle;
     while (source_beat != 100 && cycle - start < 2000) @(posedge clk);
     if (source_beat != 100) fail("the block after the freed bank was not taken");
-    check_register(ADDR_STATUS, 32'h1, 32'h3);
+    check_register(ADDR_STATUS, 32'h5, 32'h7);
 
     // disable: configuration is refused until IDLE
     write_register(ADDR_CTRL, 32'h0);
-    check_register(ADDR_STATUS, 32'h0, 32'h3);
+    check_register(ADDR_STATUS, 32'h4, 32'h7);
     write_refused(ADDR_PSET, 32'h2);
     write_refused(addr_mod(0), 32'(moduli[16]));
     write_refused(addr_barrett(0), barretts[16]);
@@ -1693,15 +1935,19 @@
     expect_in_ready_low = 1'b1;
     wait_cycles(300);
     write_refused(ADDR_PSET, 32'h2);
-    check_register(ADDR_STATUS, 32'h0, 32'h3);
+    check_register(ADDR_STATUS, 32'h4, 32'h7);
 
-    // drain, with configuration refused until IDLE
-    sink_mode = SINK_READY;
+    // Drain, with configuration refused until IDLE. The output runs only
+    // until the rest fits in the output ring, so that IDLE can rise while
+    // out_ready stays low and results wait on the port.
+    begin_outpend_case(CASE_DRAIN);
     start = cycle;
     forever begin
+      if (beats_owed() > 300) take_beats((beats_owed() > 364) ? 64 : beats_owed() - 300);
       apb_access(1'b1, ADDR_PSET, 32'h2, data, error, answered);
       read_register(ADDR_STATUS, status);
       if (!answered) break;
+      if (!status[STATUS_OUTPEND]) fail($sformatf("STATUS reads %h with %0d result beats held", status, beats_owed()));
       if (!error) begin
         if (!status[STATUS_IDLE]) fail("PSET written while STATUS.IDLE is low");
         break;
@@ -1714,6 +1960,16 @@
       end
     end
     check_register(ADDR_PSET, 32'h2);
+
+    // the held results leave in steps, the last six one at a time
+    check_register(ADDR_STATUS, 32'h6);
+    while (beats_owed() > 0 && !finished) begin
+      take_beats((beats_owed() > 6) ? beats_owed() - 6 : 1);
+      check_register(ADDR_STATUS, (beats_owed() > 0) ? 32'h6 : 32'h2);
+    end
+    outpend_case = CASE_NONE;
+    sink_mode    = SINK_READY;
+
     load_moduli(2);
     enable_unit();
     send(2, 0);
@@ -1802,7 +2058,10 @@
       "config_reset": test_config_reset();
       default: ;
     endcase
-    if (!finished && watchdog_us != 0.0) check_counters_at_end();
+    if (!finished && watchdog_us != 0.0) begin
+      check_counters_at_end();
+      check_outpend();
+    end
     if (resets_seen == 0) fail("the reset never reached the monitor");
     finish_bench();
   end
diff -ruN a/tb/sru_tb_pkg.sv b/tb/sru_tb_pkg.sv
--- a/tb/sru_tb_pkg.sv	2026-12-27 05:31:24.369241622 +0000
+++ b/tb/sru_tb_pkg.sv	2026-12-27 05:31:26.086837448 +0000
@@ -15,10 +15,11 @@
   localparam logic [11:0] ADDR_OUTCOUNT   = 12'h088;
   localparam logic [11:0] ADDR_STALLCOUNT = 12'h08C;
 
-  localparam logic [23:0] ID_UNIT = 24'h535201;
+  localparam logic [23:0] ID_UNIT = 24'h535202;
 
   localparam int STATUS_RUNNING = 0;
   localparam int STATUS_IDLE    = 1;
+  localparam int STATUS_OUTPEND = 2;
   localparam int STATUS_ERROR   = 8;
 
   localparam logic [31:0] TCMD_COMMIT = 32'd1;
