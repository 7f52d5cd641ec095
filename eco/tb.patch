diff -ruN a/tb/sru_tb.sv b/tb/sru_tb.sv
--- a/tb/sru_tb.sv	2026-12-26 08:19:52.463258200 +0000
+++ b/tb/sru_tb.sv	2026-12-26 09:02:59.459557704 +0000
@@ -30,9 +30,20 @@
     SINK_READY,
     SINK_RANDOM,
     SINK_NINE_IN_TEN,
-    SINK_STOPPED
+    SINK_STOPPED,
+    SINK_PULSE
   } sink_mode_t;
 
+  // One counter access as the bench saw it, in clk edges: start is the first
+  // edge after apb_penable rises, finish the first after apb_pready is seen.
+  typedef struct packed {
+    longint      start;
+    longint      finish;
+    bit          write;
+    bit          stall;
+    logic [31:0] value;
+  } counter_access_t;
+
   // ports
   logic         clk;
   logic         rst_n;
@@ -137,6 +148,21 @@
   logic [31:0] test_random         = 32'h0bad_cafe;
   realtime     apb_done_time       = 0.0;
   int          apb_longest         = 0;
+  longint      apb_start_cycle     = 0;
+  longint      apb_finish_cycle    = 0;
+  bit          apb_in_access       = 1'b0;
+
+  // output stream counters
+  // Each clk edge leaves one entry: bit 0 for a coefficient counted (its
+  // fourth beat taken), bit 1 for a stalled cycle, bit 2 for an edge at which
+  // the core reset holds both counters.
+  logic [2:0]      stream_events [$];
+  int              counter_beat     = 0;
+  counter_access_t counter_accesses [$];
+  logic [31:0]     counter_random   = 32'h5eed_c0de;
+  longint          pulse_cycle      = -1;
+  int              pulse_offset     = -1;
+  bit              counter_sweep    = 1'b0;
 
   // checks
   function automatic void finish_bench();
@@ -206,6 +232,7 @@
     source_random = next_random(32'h1234_5678 ^ seed);
     sink_random   = next_random(32'h8765_4321 + seed);
     test_random   = next_random(32'h0bad_cafe ^ (seed << 8));
+    counter_random = next_random(32'h5eed_c0de ^ (seed << 4));
     options_read  = 1'b1;
 
     // Random start: both resets stay released for a while first, so the
@@ -297,6 +324,9 @@
   always @(posedge clk) begin
     block_id block;
     logic    offer;
+    bit      held;
+    bit      taken;
+    bit      stalled;
 
     // reset window
     if (!rst_n) begin
@@ -352,10 +382,24 @@
       end
     end
 
+    // Both counts restart at the third edge that samples rst_n low, the last
+    // at which a beat can still move, so whatever the stream did at the
+    // first three edges the counters read 0 after the reset.
+    held    = !rst_n && reset_low_edges >= RESET_LAG;
+    taken   = out_valid === 1'b1 && out_ready === 1'b1;
+    stalled = out_valid === 1'b1 && out_ready === 1'b0;
+    if (held) counter_beat = 0;
+    stream_events.push_back({held, stalled && !held, taken && !held && counter_beat == 3});
+    if (taken && !held) counter_beat = (counter_beat + 1) % 4;
+
     case (sink_mode)
       SINK_READY:       out_ready <= 1'b1;
       SINK_STOPPED:     out_ready <= 1'b0;
       SINK_NINE_IN_TEN: out_ready <= (cycle % 10) != 9;
+      SINK_PULSE: begin
+        out_ready <= cycle + 1 == pulse_cycle
+                     || (pulse_offset >= 0 && apb_in_access && cycle + 1 == apb_start_cycle + pulse_offset);
+      end
       default: begin
         sink_random = next_random(sink_random);
         out_ready <= (sink_random % 100) < sink_ready_percent;
@@ -413,6 +457,8 @@
       apb_pwdata  <= apb_req_write ? apb_req_data : 32'hdead_beef;
       @(posedge apb_pclk);
       apb_penable <= 1'b1;
+      apb_start_cycle = cycle;
+      apb_in_access   = 1'b1;
       waited = 0;
       forever begin
         @(posedge apb_pclk);
@@ -424,6 +470,7 @@
           apb_read_data = apb_prdata;
           if ($isunknown(apb_pslverr)) fail($sformatf("PSLVERR unknown on an access of %s", register_name(apb_req_address)));
           apb_done_time = $realtime;
+          apb_finish_cycle = cycle;
           if (waited > apb_longest) apb_longest = waited;
           break;
         end
@@ -434,6 +481,7 @@
       end
       apb_psel    <= 1'b0;
       apb_penable <= 1'b0;
+      apb_in_access = 1'b0;
       apb_busy = 1'b0;
     end
   end
@@ -450,8 +498,27 @@
     read_data = apb_read_data;
     error     = apb_error;
     answered  = apb_answered;
+    if (address == ADDR_OUTCOUNT || address == ADDR_STALLCOUNT) record_counter_access(write, address, read_data, error, answered);
   endtask
 
+  // Every counter access that completes without PSLVERR is kept for the
+  // replay at the end of the run.
+  function automatic void record_counter_access(input bit write, input logic [11:0] address, input logic [31:0] value,
+                                                input logic error, input bit answered);
+    counter_access_t access;
+    if (!answered) begin
+      if (write) fail($sformatf("write of %s cut off by apb_presetn, so the bench cannot follow the count", register_name(address)));
+      return;
+    end
+    if (error !== 1'b0) return;
+    access.start  = apb_start_cycle;
+    access.finish = apb_finish_cycle;
+    access.write  = write;
+    access.stall  = address == ADDR_STALLCOUNT;
+    access.value  = value;
+    counter_accesses.push_back(access);
+  endfunction
+
   task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
     logic [31:0] unused;
     logic        error;
@@ -615,6 +682,186 @@
       check_register(addr_mod(j), 32'h0);
       check_register(addr_barrett(j), 32'h0);
     end
+    check_register(ADDR_OUTCOUNT, 32'h0);
+    check_register(ADDR_STALLCOUNT, 32'h0);
+  endtask
+
+  // output stream counters
+  task automatic read_counters();
+    logic [31:0] data;
+    read_register(ADDR_OUTCOUNT, data);
+    read_register(ADDR_STALLCOUNT, data);
+  endtask
+
+  task automatic check_counters_zero();
+    check_register(ADDR_OUTCOUNT, 32'h0);
+    check_register(ADDR_STALLCOUNT, 32'h0);
+  endtask
+
+  // reads at random spacing while the streams run
+  task automatic read_counters_in_flight(input int spacing);
+    while (source_blocks.size() != 0 || expected_blocks.size() != 0) begin
+      counter_random = next_random(counter_random);
+      wait_cycles(spacing + int'(counter_random % spacing));
+      read_counters();
+    end
+  endtask
+
+  // A read or a clear, drawn apart from the test's own draws so that the
+  // traffic stays as it was.
+  task automatic counter_access_at_random();
+    logic [31:0] data;
+    counter_random = next_random(counter_random);
+    case (counter_random % 8)
+      0, 1:    read_register(ADDR_OUTCOUNT, data);
+      2, 3:    read_register(ADDR_STALLCOUNT, data);
+      4:       write_register(ADDR_OUTCOUNT, counter_random);
+      5:       write_register(ADDR_STALLCOUNT, counter_random);
+      default: ;
+    endcase
+  endtask
+
+  task automatic wait_output_offered();
+    longint start;
+    start = cycle;
+    while (out_valid !== 1'b1 && cycle - start < 2000) @(posedge clk);
+    if (out_valid !== 1'b1) fail("no output beat offered while out_ready is held low");
+  endtask
+
+  task automatic take_one_beat();
+    wait_output_offered();
+    pulse_cycle = cycle + 2;
+    while (cycle <= pulse_cycle + 1) @(posedge clk);
+  endtask
+
+  // Clear and read against a single counted event, placed at each edge of
+  // the access in turn. The output is held with out_ready low, so every cycle
+  // but the pulses is a stall, and one fourth beat is let through at the edge.
+  task automatic sweep_counters();
+    logic [31:0] data;
+    int          window;
+
+    sink_mode = SINK_PULSE;
+    send(0, 6);
+    send(0, 7);
+    wait_output_offered();
+    read_register(ADDR_OUTCOUNT, data);
+    window = int'(apb_finish_cycle - apb_start_cycle);
+    for (int offset = 1; offset < window; offset++) begin
+      while (counter_beat != 3) take_one_beat();
+      wait_output_offered();
+      pulse_offset = offset;
+      write_register(ADDR_OUTCOUNT, 32'(offset));
+      pulse_offset = -1;
+      read_register(ADDR_OUTCOUNT, data);
+
+      while (counter_beat != 3) take_one_beat();
+      wait_output_offered();
+      pulse_offset = offset;
+      read_register(ADDR_OUTCOUNT, data);
+      pulse_offset = -1;
+
+      write_register(ADDR_STALLCOUNT, ~32'(offset));
+      read_register(ADDR_STALLCOUNT, data);
+    end
+    counter_sweep = 1'b1;
+    note($sformatf("counter sweep over %0d edges of the access", window - 1));
+    sink_mode = SINK_READY;
+    wait_results();
+  endtask
+
+  // Works both counts through the run from the bench's own events, with the
+  // access cycle placed at a fixed edge after apb_penable rises, and returns
+  // how many accesses agree before the first that does not.
+  function automatic int replay_counters(input int offset, input bit report);
+    counter_access_t access;
+    logic [31:0]     count [2];
+    bit              known [2];
+    bit              cleared [2];
+    int              next;
+    string           name;
+
+    count = '{32'h0, 32'h0};
+    known = '{1'b0, 1'b0};
+    next  = 0;
+    for (int edge_index = 0; edge_index < stream_events.size() && next < counter_accesses.size(); edge_index++) begin
+      cleared = '{1'b0, 1'b0};
+      access  = counter_accesses[next];
+      if (access.start + offset == edge_index) begin
+        name = access.stall ? "STALLCOUNT" : "OUTCOUNT";
+        if (access.write) begin
+          count[access.stall]   = 32'h0;
+          known[access.stall]   = 1'b1;
+          cleared[access.stall] = 1'b1;
+        end else if (!known[access.stall] || access.value !== count[access.stall]) begin
+          if (report && !known[access.stall]) fail($sformatf("%s read at cycle %0d before any reset or clear", name, access.start));
+          if (report && known[access.stall]) begin
+            fail($sformatf("%s read at cycle %0d returned %0d, the bench counts %0d with the access cycle ending at edge %0d",
+                           name, access.start, access.value, count[access.stall], edge_index));
+          end
+          return next;
+        end
+        next++;
+      end
+      if (stream_events[edge_index][2]) begin
+        count = '{32'h0, 32'h0};
+        known = '{1'b1, 1'b1};
+      end else begin
+        if (stream_events[edge_index][0] && !cleared[0]) count[0] = count[0] + 32'd1;
+        if (stream_events[edge_index][1] && !cleared[1] && count[1] != 32'hFFFF_FFFF) count[1] = count[1] + 32'd1;
+      end
+    end
+    return next;
+  endfunction
+
+  // The interface places the access cycle anywhere between apb_penable rising
+  // and apb_pready. The bench takes it to keep its place at the fixed clock
+  // ratio of a run, so one place must explain every counter read of the run.
+  function automatic void check_counters();
+    int    window;
+    int    agreed;
+    int    most;
+    int    best;
+    int    places [$];
+    string place;
+
+    if (counter_accesses.size() == 0) begin
+      fail("no access to OUTCOUNT or STALLCOUNT completed");
+      return;
+    end
+    window = int'(counter_accesses[0].finish - counter_accesses[0].start);
+    foreach (counter_accesses[n]) begin
+      if (counter_accesses[n].finish - counter_accesses[n].start < window) window = int'(counter_accesses[n].finish - counter_accesses[n].start);
+    end
+    most = -1;
+    best = 0;
+    for (int offset = 0; offset < window; offset++) begin
+      agreed = replay_counters(offset, 1'b0);
+      if (agreed == counter_accesses.size()) places.push_back(offset);
+      if (agreed > most) begin
+        most = agreed;
+        best = offset;
+      end
+    end
+    if (places.size() == 0) begin
+      void'(replay_counters(best, 1'b1));
+      fail($sformatf("no place of the access cycle explains every counter access, at best %0d of %0d agree", most, counter_accesses.size()));
+      return;
+    end
+    if (places.size() == 1) place = $sformatf("edge %0d", places[0]);
+    else place = $sformatf("any of %0d edges from %0d to %0d", places.size(), places[0], places[places.size() - 1]);
+    note($sformatf("%0d counter accesses agree with the bench's count, with the access cycle ending at %s after apb_penable rises",
+                   counter_accesses.size(), place));
+    if (counter_sweep && places.size() != 1) fail("the counter sweep left the access cycle undecided");
+  endfunction
+
+  task automatic check_counters_at_end();
+    logic [31:0] out_count;
+    logic [31:0] stall_count;
+    read_register(ADDR_OUTCOUNT, out_count);
+    read_register(ADDR_STALLCOUNT, stall_count);
+    note($sformatf("OUTCOUNT %0d, STALLCOUNT %0d at the end of the run", out_count, stall_count));
+    check_counters();
   endtask
 
   // vectors
@@ -743,7 +990,10 @@
     source_idle_percent = 0;
     recording           = 1'b1;
     for (int b = 0; b < 8; b++) send(0, b);
-    wait_results();
+    fork
+      wait_results();
+      read_counters_in_flight(300);
+    join
     recording = 1'b0;
     if (take_cycles.size() != STREAM_BEATS || result_cycles.size() != STREAM_BEATS) begin
       fail($sformatf("%0d beats taken and %0d results, expected %0d", take_cycles.size(), result_cycles.size(), STREAM_BEATS));
@@ -807,6 +1057,7 @@
            end
         default: ;
       endcase
+      counter_access_at_random();
       while (cycle < stop && (source_blocks.size() != 0 || expected_blocks.size() != 0)) @(posedge clk);
     end
     sink_mode = SINK_READY;
@@ -824,6 +1075,8 @@
     foreach (order[n]) begin
       if (n != 0) begin
         write_register(ADDR_CTRL, 32'h0);
+        read_counters();
+        write_register((n % 2 == 0) ? ADDR_OUTCOUNT : ADDR_STALLCOUNT, 32'(n));
         wait_idle();
         expect_in_ready_low = 1'b1;
       end
@@ -868,6 +1121,8 @@
     logic [255:0] row;
     logic [255:0] pattern;
     logic [11:0]  bad_addresses [10] = '{12'h001, 12'h002, 12'h003, 12'h00D, 12'h01C, 12'h080, 12'h084, 12'h100, 12'h800, 12'hFFC};
+    logic [11:0]  counter_addresses [2] = '{ADDR_OUTCOUNT, ADDR_STALLCOUNT};
+    logic [11:0]  counter_unaligned [6] = '{12'h089, 12'h08A, 12'h08B, 12'h08D, 12'h08E, 12'h08F};
 
     check_reset_values();
 
@@ -912,6 +1167,28 @@
     check_register(ADDR_ID, {ID_UNIT, 8'(lanes)});
     check_register(ADDR_FLAGS, 32'hFFFF_FF03);
 
+    // counters: no error, no flag, STATUS left alone
+    foreach (counter_addresses[n]) begin
+      read_register(counter_addresses[n], data);
+      write_register(counter_addresses[n], 32'hFFFF_FFFF);
+      write_register(counter_addresses[n], 32'h0000_0100);
+      check_register(counter_addresses[n], 32'h0);
+      check_register(ADDR_FLAGS, 32'hFFFF_FF03);
+      check_register(ADDR_STATUS, 32'h2);
+    end
+    read_register(12'h080, data, 1'b1);
+    write_register(ADDR_OUTCOUNT, 32'h0000_0100);
+    write_register(ADDR_STALLCOUNT, 32'h0000_0100);
+    check_register(ADDR_STATUS, 32'h0000_0102);
+    clear_error();
+    foreach (counter_unaligned[n]) begin
+      read_register(counter_unaligned[n], data, 1'b1);
+      check_register(ADDR_STATUS, 32'h0000_0102);
+      clear_error();
+      write_refused(counter_unaligned[n], 32'h0);
+    end
+    check_register(ADDR_FLAGS, 32'hFFFF_FF03);
+
     // TCMD values (rule 5), COMMIT with a STAGE flag clear (rule 6)
     write_refused(ADDR_TCMD, 32'h0);
     write_refused(ADDR_TCMD, 32'h3);
@@ -987,6 +1264,8 @@
     write_refused(addr_stage(3), 32'h1234_5678);
     write_refused(addr_mod(2), 32'h0800_0001);
     write_refused(addr_barrett(5), 32'h1);
+    write_register(ADDR_OUTCOUNT, 32'h1);
+    write_register(ADDR_STALLCOUNT, 32'h1);
     check_register(ADDR_PSET, 32'h0);
     check_register(ADDR_TROW, 32'h2B);
     check_register(addr_stage(3), 32'h5A5A_0003);
@@ -1032,6 +1311,10 @@
     write_register(ADDR_STATUS, 32'h100, 1'b1);
     write_register(ADDR_CTRL, 32'h1, 1'b1);
     read_register(12'h003, data, 1'b1);
+    read_register(ADDR_OUTCOUNT, data, 1'b1);
+    write_register(ADDR_OUTCOUNT, 32'h0, 1'b1);
+    read_register(ADDR_STALLCOUNT, data, 1'b1);
+    write_register(ADDR_STALLCOUNT, 32'h0, 1'b1);
     rst_n = 1'b1;
     wait_cycles(8);
     check_register(ADDR_STATUS, 32'h2);
@@ -1042,6 +1325,8 @@
     enable_unit();
     send(0, 5);
     wait_results();
+
+    sweep_counters();
   endtask
 
   // resets in mid-traffic, alone and together, each at its minimum length
@@ -1086,9 +1371,11 @@
     note("core reset alone, in the middle of block 1");
     for (int b = 0; b < 4; b++) send(0, b);
     wait_taken(BLOCK_BEATS + 100);
+    read_counters();
     clear_of_edges();
     core_reset();
     access_after_core_reset();
+    check_counters_zero();
     if (source_blocks.size() != 3 || source_beat != 0) fail("source did not restart block 1");
     wait_cycles(50);
     restart_set(0);
@@ -1097,10 +1384,12 @@
     note("APB reset alone, the streams carry on");
     for (int b = 4; b < 7; b++) send(0, b);
     wait_taken(beats_taken + 300);
+    read_counters();
     clear_of_edges();
     apb_reset();
     access_after_apb_reset(32'h001, 32'h101);
     check_register(ADDR_FLAGS, 32'h00FF_FF01);
+    read_counters();
     wait_results();
 
     // both together, asserted and released in three orders
@@ -1110,6 +1399,7 @@
       send(0, 5);
       send(0, 7);
       wait_taken(beats_taken + BLOCK_BEATS + 50 * order + 7);
+      read_counters();
       clear_of_edges();
       case (order)
         0: fork
@@ -1132,6 +1422,7 @@
            join
       endcase
       access_after_core_reset();
+      check_counters_zero();
       wait_cycles(20);
       restart_set(0);
       wait_results();
@@ -1142,10 +1433,14 @@
     send(0, 4);
     wait_taken(beats_taken + BLOCK_BEATS);
     wait_cycles(400);
+    read_counters();
+    write_register(ADDR_STALLCOUNT, 32'h0);
+    read_counters();
     clear_of_edges();
     core_reset();
     sink_mode = SINK_READY;
     wait_cycles(300);
+    check_counters_zero();
     restart_set(1);
     send(1, 1);
     send(1, 0);
@@ -1295,7 +1590,10 @@
     source_idle_percent = 0;
     recording           = 1'b1;
     for (int b = 0; b < STALL_BLOCKS; b++) send(0, b % 8);
-    wait_results();
+    fork
+      wait_results();
+      read_counters_in_flight(400);
+    join
     recording = 1'b0;
     beats = STALL_BLOCKS * BLOCK_BEATS;
     if (result_cycles.size() != beats) begin
@@ -1504,6 +1802,7 @@
       "config_reset": test_config_reset();
       default: ;
     endcase
+    if (!finished && watchdog_us != 0.0) check_counters_at_end();
     if (resets_seen == 0) fail("the reset never reached the monitor");
     finish_bench();
   end
diff -ruN a/tb/sru_tb_pkg.sv b/tb/sru_tb_pkg.sv
--- a/tb/sru_tb_pkg.sv	2026-12-26 08:19:52.463383759 +0000
+++ b/tb/sru_tb_pkg.sv	2026-12-26 08:20:39.020722349 +0000
@@ -12,6 +12,9 @@
   localparam logic [11:0] ADDR_STAGE  = 12'h020;
   localparam logic [11:0] ADDR_MOD    = 12'h040;
 
+  localparam logic [11:0] ADDR_OUTCOUNT   = 12'h088;
+  localparam logic [11:0] ADDR_STALLCOUNT = 12'h08C;
+
   localparam logic [23:0] ID_UNIT = 24'h535201;
 
   localparam int STATUS_RUNNING = 0;
@@ -50,6 +53,8 @@
       ADDR_FLAGS:  return "FLAGS";
       ADDR_TROW:   return "TROW";
       ADDR_TCMD:   return "TCMD";
+      ADDR_OUTCOUNT:   return "OUTCOUNT";
+      ADDR_STALLCOUNT: return "STALLCOUNT";
       default: begin
         if (address >= 12'h020 && address < 12'h040 && address[1:0] == 2'b00) return $sformatf("STAGE[%0d]", (address - 12'h020) / 4);
         if (address >= 12'h040 && address < 12'h080 && address[2:0] == 3'b000) return $sformatf("MOD[%0d]", (address - 12'h040) / 8);
