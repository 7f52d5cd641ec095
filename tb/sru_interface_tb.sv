// Testbench of the port timing around resets, of TCMD values and of PREADY
module sru_interface_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sru_tb_pkg::*;

  localparam int RESET_CYCLES     = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int APB_TIMEOUT      = 64;
  localparam int BLOCK_BEATS      = 256;
  localparam int MAX_ERRORS       = 20;

  // The edges of a clock that sample its reset input low, counted from 1.
  // Up to this edge the ports still run as in normal operation.
  localparam int RESET_LAG = 3;

  // ports
  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [111:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [55:0]  out_data;
  logic         apb_pclk;
  logic         apb_presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [sru_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [sru_pkg::SCAN_CHAINS-1:0] scan_out;

  sru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Tasks drive the ports a little after the clock edge that wakes them, so
  // that no monitor at that edge sees the new value in Verilator.
  localparam real DRIVE_DELAY = 0.05;

  real period_ns     = 1.0;
  real apb_period_ns = 10.0;
  real apb_phase_ns  = 0.23;

  // set 0 of the vectors
  logic [255:0] table_rows  [64];
  logic [27:0]  moduli      [64];
  logic [31:0]  barretts    [64];
  logic [111:0] input_beats [8 * BLOCK_BEATS];

  // bench state
  int     errors   = 0;
  bit     finished = 1'b0;
  longint cycle    = 0;
  // Edges are counted just ahead of each rising edge, so every process
  // woken by that edge reads the same number.
  int     clk_edge = 0;
  int     apb_edge = 0;
  string  phase    = "power-up";

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "sru_interface_tb failed");
    end
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $error("%s, cycle %0d, apb_pclk edge %0d: %s", phase, cycle, apb_edge, message);
    if (errors >= MAX_ERRORS) finish_bench();
  endfunction

  // clocks and the power-up resets
  initial begin
    clk         = 1'b0;
    apb_pclk    = 1'b0;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    in_valid    = 1'b0;
    in_data     = '0;
    out_ready   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    scan_in     = '0;
    fork
      forever begin
        #(period_ns / 2.0);
        if (!clk) clk_edge++;
        clk = ~clk;
      end
      begin
        #(apb_phase_ns);
        forever begin
          #(apb_period_ns / 2.0);
          if (!apb_pclk) apb_edge++;
          apb_pclk = ~apb_pclk;
        end
      end
    join_none
  end

  initial begin
    #(400.0 * 1000.0);
    fail("watchdog: still running after 400 us");
    finish_bench();
  end

  // The design's assertions wait for both resets, since the state before
  // them is unknown.
  initial begin
    $assertoff;
    wait (rst_n && apb_presetn);
    repeat (8) @(posedge clk);
    $asserton;
  end

  // Stream ports at every clk edge. Edges that sample rst_n low are counted,
  // and from edge RESET_LAG + 1 on both outputs must be low.
  int core_low_edges     = 0;
  bit stream_armed       = 1'b0;
  bit expect_stream_low  = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end

    if (stream_armed) begin
      if ($isunknown({in_ready, out_valid})) fail($sformatf("in_ready %b, out_valid %b unknown", in_ready, out_valid));
      if (core_low_edges > RESET_LAG && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail($sformatf("in_ready %b, out_valid %b at edge %0d that samples rst_n low", in_ready, out_valid, core_low_edges));
      end
      if (rst_n && expect_stream_low && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail($sformatf("in_ready %b, out_valid %b after rst_n rose, before the unit is enabled", in_ready, out_valid));
      end
    end

    if (core_low_edges == RESET_LAG) begin
      stream_armed      = 1'b1;
      expect_stream_low = 1'b1;
    end
  end

  // Input source. It sends input_beats from beat 0 up to source_end, and
  // restarts at beat 0 after a core reset. Its own reset lags rst_n as the
  // unit's does, so beats go on moving at the first edges of a reset.
  int source_beat      = 0;
  int source_end       = 0;
  int source_low_edges = 0;
  int beats_taken      = 0;

  always @(posedge clk) begin
    source_low_edges = rst_n ? 0 : source_low_edges + 1;
    if (source_low_edges > RESET_LAG) begin
      in_valid <= 1'b0;
      source_beat = 0;
    end else begin
      if (in_valid && in_ready === 1'b1) begin
        source_beat++;
        beats_taken++;
      end
      in_valid <= source_beat < source_end;
      in_data  <= input_beats[source_beat % (2 * BLOCK_BEATS)];
    end
  end

  // PREADY at every apb_pclk edge: low while PSEL is low, low in the setup
  // cycle, high for one cycle at most per access, and low from edge
  // RESET_LAG + 1 of an APB reset on. PSLVERR is low without PREADY.
  int apb_low_edges  = 0;
  bit apb_armed      = 1'b0;
  bit access_done    = 1'b0;
  int pready_edges   = 0;
  int idle_edges     = 0;

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_low_edges++;
    end else begin
      apb_low_edges = 0;
    end

    if (apb_armed) begin
      if ($isunknown({apb_pready, apb_pslverr})) fail($sformatf("PREADY %b, PSLVERR %b unknown", apb_pready, apb_pslverr));
      if (apb_psel !== 1'b1) begin
        idle_edges++;
        if (apb_pready !== 1'b0) fail("PREADY high while PSEL is low");
      end
      if (apb_pready !== 1'b1 && apb_pslverr !== 1'b0) fail("PSLVERR high without PREADY");
      if (apb_psel === 1'b1 && apb_penable !== 1'b1 && apb_pready !== 1'b0) fail("PREADY high in the setup cycle");
      if (apb_low_edges > RESET_LAG && apb_pready !== 1'b0) fail($sformatf("PREADY high at edge %0d that samples apb_presetn low", apb_low_edges));
      if (apb_pready === 1'b1) begin
        pready_edges++;
        if (access_done) fail("PREADY high twice in one access");
      end
    end

    if (apb_psel !== 1'b1 || apb_penable !== 1'b1) begin
      access_done = 1'b0;
    end else if (apb_pready === 1'b1) begin
      access_done = 1'b1;
    end
    if (apb_low_edges == RESET_LAG) apb_armed = 1'b1;
  end

  // APB master. apb_begin is called just after an apb_pclk edge or between
  // edges, and the next edge ends the setup cycle.
  task automatic apb_begin(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_psel    <= #(DRIVE_DELAY) 1'b1;
    apb_penable <= #(DRIVE_DELAY) 1'b0;
    apb_pwrite  <= #(DRIVE_DELAY) write;
    apb_paddr   <= #(DRIVE_DELAY) address;
    apb_pwdata  <= #(DRIVE_DELAY) (write ? data : 32'h0);
  endtask

  // Returns the setup edge and the edge that sampled PREADY high, or 0 when
  // none did within limit edges.
  task automatic apb_end(output logic [31:0] read_data, output logic error,
                         output int setup_edge, output int ready_edge,
                         input int limit = APB_TIMEOUT);
    @(posedge apb_pclk);
    setup_edge  = apb_edge;
    ready_edge  = 0;
    read_data   = 'x;
    error       = 1'bx;
    apb_penable <= #(DRIVE_DELAY) 1'b1;
    repeat (limit) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        ready_edge = apb_edge;
        read_data  = apb_prdata;
        error      = apb_pslverr;
        break;
      end
    end
    apb_psel    <= #(DRIVE_DELAY) 1'b0;
    apb_penable <= #(DRIVE_DELAY) 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int     setup_edge;
    int     ready_edge;
    @(posedge apb_pclk);
    apb_begin(write, address, data);
    apb_end(read_data, error, setup_edge, ready_edge);
    if (ready_edge == 0) fail($sformatf("no response to an access of %s", register_name(address)));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== expect_error) fail($sformatf("write of %h to %s: PSLVERR %b, expected %b", data, register_name(address), error, expect_error));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %s: PSLVERR %b", register_name(address), error));
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s reads %h, expected %h under mask %h", register_name(address), data, expected, mask));
  endtask

  // configuration of set 0
  task automatic write_row(input int row, input logic [255:0] value);
    for (int k = 0; k < 8; k++) write_register(addr_stage(k), value[32*k +: 32]);
    write_register(ADDR_TROW, 32'(row));
    write_register(ADDR_TCMD, TCMD_COMMIT);
  endtask

  task automatic write_moduli();
    for (int j = 0; j < 8; j++) begin
      write_register(addr_mod(j), 32'(moduli[j]));
      write_register(addr_barrett(j), barretts[j]);
    end
    write_register(ADDR_PSET, 32'h0);
  endtask

  task automatic enable_unit();
    expect_stream_low = 1'b0;
    write_register(ADDR_CTRL, 32'h1);
  endtask

  task automatic read_vectors();
    string names [4] = '{"tests/cases/table.hex", "tests/cases/moduli.hex", "tests/cases/barrett.hex", "tests/cases/set0_in.hex"};
    int    file;
    foreach (names[n]) begin
      file = $fopen(names[n], "r");
      if (file == 0) begin
        fail($sformatf("cannot read %s", names[n]));
        finish_bench();
      end
      $fclose(file);
    end
    $readmemh("tests/cases/table.hex", table_rows);
    $readmemh("tests/cases/moduli.hex", moduli);
    $readmemh("tests/cases/barrett.hex", barretts);
    $readmemh("tests/cases/set0_in.hex", input_beats);
    if ($isunknown({table_rows[7], moduli[7], barretts[7], input_beats[8 * BLOCK_BEATS - 1]})) begin
      fail("vectors incomplete");
      finish_bench();
    end
  endtask

  // TCMD compares the whole written word, so every value below must fail by
  // rule 5, and neither a COMMIT nor a FETCH may run.
  task automatic tcmd_values();
    logic [31:0] refused [10] = '{32'h0000_0101, 32'h0001_0001, 32'h0100_0001, 32'h8000_0001, 32'hFFFF_0001,
                                  32'h0000_0102, 32'hFFFF_0002, 32'h0000_0003, 32'h0000_0000, 32'hFFFF_FFFF};
    logic [255:0] first;
    logic [255:0] second;

    phase = "TCMD values";
    for (int k = 0; k < 8; k++) begin
      first[32*k +: 32]  = 32'hA5A5_0000 + 32'(k);
      second[32*k +: 32] = 32'h5A5A_0000 + 32'(k);
    end
    write_row(63, first);
    check_register(ADDR_FLAGS, FLAG_TROW, FLAGS_STAGE | FLAG_TROW);
    for (int k = 0; k < 8; k++) write_register(addr_stage(k), second[32*k +: 32]);

    foreach (refused[n]) begin
      write_register(ADDR_TCMD, refused[n], 1'b1);
      check_register(ADDR_STATUS, 32'h0000_0102);
      check_register(ADDR_FLAGS, FLAGS_STAGE | FLAG_TROW, FLAGS_STAGE | FLAG_TROW);
      write_register(ADDR_STATUS, 32'h0000_0100);
      check_register(ADDR_STATUS, 32'h0000_0002);
    end

    // no FETCH ran, and the row still holds the first value
    for (int k = 0; k < 8; k++) check_register(addr_stage(k), second[32*k +: 32]);
    write_register(ADDR_TCMD, TCMD_FETCH);
    check_register(ADDR_FLAGS, FLAG_TROW, FLAGS_STAGE | FLAG_TROW);
    for (int k = 0; k < 8; k++) check_register(addr_stage(k), first[32*k +: 32]);

    write_row(63, second);
    for (int k = 0; k < 8; k++) write_register(addr_stage(k), 32'h0);
    write_register(ADDR_TCMD, TCMD_FETCH);
    for (int k = 0; k < 8; k++) check_register(addr_stage(k), second[32*k +: 32]);
    $display("TCMD: %0d values refused, COMMIT and FETCH of the row checked", $size(refused));
  endtask

  // Core reset in mid-traffic: in_ready high with beats moving, out_valid
  // held high under out_ready low. Both must stay as they are at the first
  // RESET_LAG edges that sample rst_n low, and the monitor holds them low
  // from there until the unit is enabled again.
  task automatic core_reset_at(input real offset);
    logic [55:0] held;
    int          moved;
    int          waited;
    realtime     fall_time;

    phase = $sformatf("rst_n at %0.2f cycle after an edge", offset);
    out_ready  <= #(DRIVE_DELAY) 1'b0;
    source_end = BLOCK_BEATS + 100;
    waited = 0;
    while (!(beats_taken > BLOCK_BEATS + 20 && out_valid === 1'b1 && in_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("no output while the second block arrives");
        return;
      end
    end

    @(posedge clk);
    #(offset * period_ns);
    held  = out_data;
    moved = beats_taken;
    rst_n     = 1'b0;
    fall_time = $realtime;
    for (int edge_number = 1; edge_number <= RESET_LAG; edge_number++) begin
      @(posedge clk);
      if (in_ready !== 1'b1 || out_valid !== 1'b1 || out_data !== held) begin
        fail($sformatf("edge %0d that samples rst_n low: in_ready %b, out_valid %b, out_data %h, expected 1, 1, %h", edge_number, in_ready, out_valid, out_data, held));
      end
    end
    #(RESET_CYCLES * period_ns - ($realtime - fall_time));
    rst_n = 1'b1;
    $display("%s: in_ready and out_valid ran for %0d edges, %0d beats taken at them", phase, RESET_LAG, beats_taken - moved);

    // The source offers beat 0 again and the sink is ready, so only the
    // disabled unit holds the stream ports low.
    out_ready <= #(DRIVE_DELAY) 1'b1;
    repeat (64) @(posedge clk);
    check_register(ADDR_CTRL, 32'h0);
    check_register(ADDR_FLAGS, 32'h0);
    write_moduli();
    enable_unit();
    repeat (8) @(posedge clk);
    if (in_ready !== 1'b1) fail("in_ready low after the unit was enabled again");
    beats_taken = 0;
  endtask

  // APB reset while an access is answered. The access would complete at
  // edge C, and apb_presetn is first sampled low at edge C - lead. The
  // response reaches the master exactly when C is one of the first
  // RESET_LAG edges that sample the reset low.
  task automatic apb_reset_ahead(input int lead, input int latency);
    logic [31:0] data;
    logic        error;
    int          setup_edge;
    int          ready_edge;
    int          complete_edge;
    bit          answered;

    phase = $sformatf("apb_presetn %0d edges before PREADY", lead);
    @(posedge apb_pclk);
    apb_begin(1'b0, ADDR_ID, 32'h0);
    complete_edge = apb_edge + 1 + latency;
    fork
      begin
        while (apb_edge < complete_edge - lead - 1) @(posedge apb_pclk);
        #(0.3 * apb_period_ns);
        apb_presetn = 1'b0;
      end
      apb_end(data, error, setup_edge, ready_edge, latency + RESET_LAG);
    join
    answered = ready_edge != 0;
    if (answered != (lead < RESET_LAG)) begin
      fail($sformatf("response %0s at edge %0d, expected %0s at edge %0d", answered ? "seen" : "missing", ready_edge, (lead < RESET_LAG) ? "one" : "none", complete_edge));
    end
    if (answered && (ready_edge != complete_edge || error !== 1'b0 || data !== {ID_UNIT, 8'(sru_pkg::LANES)})) begin
      fail($sformatf("response at edge %0d, PSLVERR %b, PRDATA %h", ready_edge, error, data));
    end

    // The streams keep running through an APB reset.
    while (apb_low_edges < APB_RESET_CYCLES) begin
      @(posedge clk);
      if (in_ready !== 1'b1) fail("in_ready fell during an APB reset");
    end
    @(posedge apb_pclk);
    #(0.3 * apb_period_ns);
    apb_presetn = 1'b1;
    repeat (RESET_LAG + 2) @(posedge apb_pclk);
  endtask

  // First access after an APB reset, with its setup cycle ending at edge
  // start of those that sample apb_presetn high. The APB side takes it at
  // edge RESET_LAG, so it completes at max(start, RESET_LAG) + latency.
  task automatic apb_release_access(input int start, input int latency);
    logic [31:0] data;
    logic        error;
    int          setup_edge;
    int          ready_edge;
    int          release_edge;
    int          expected;

    phase = $sformatf("access at edge %0d after apb_presetn rises", start);
    @(posedge apb_pclk);
    #(0.3 * apb_period_ns);
    apb_presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    #(0.3 * apb_period_ns);
    apb_presetn  = 1'b1;
    release_edge = apb_edge;
    if (start > 1) begin
      while (apb_edge < release_edge + start - 1) @(posedge apb_pclk);
    end
    apb_begin(1'b0, ADDR_ID, 32'h0);
    apb_end(data, error, setup_edge, ready_edge);
    expected = release_edge + ((start > RESET_LAG) ? start : RESET_LAG) + latency;
    if (setup_edge != release_edge + start) fail($sformatf("setup cycle ended at edge %0d, meant %0d", setup_edge - release_edge, start));
    if (ready_edge != expected || error !== 1'b0 || data !== {ID_UNIT, 8'(sru_pkg::LANES)}) begin
      fail($sformatf("PREADY at edge %0d after the release, expected %0d (PSLVERR %b, PRDATA %h)", ready_edge - release_edge, expected - release_edge, error, data));
    end
  endtask

  // The register file carries out an access at the clk edge that samples
  // its access strobe high. That strobe is not a port, so the bench reads it
  // from the hierarchy to place rst_n around the access.
  int access_edge = 0;

  always @(posedge clk) begin
    if (dut.u_control.u_regs.access === 1'b1) access_edge = clk_edge;
  end

  task automatic wait_clk_edge(input int number);
    while (clk_edge < number) @(posedge clk);
  endtask

  // Read of ID placed so that the register file carries it out at the given
  // clk edge of those that sample rst_n low, or high after a reset.
  task automatic read_around_reset(input bit rising, input int number, input int offset);
    logic [31:0] data;
    logic        error;
    int          setup_edge;
    int          ready_edge;
    int          planned;
    int          fall_edge;
    bit          refused;

    phase = $sformatf("read of ID at clk edge %0d that samples rst_n %s", number, rising ? "high" : "low");
    if (rising) begin
      @(posedge clk);
      #(0.3 * period_ns);
      rst_n     = 1'b0;
      fall_edge = clk_edge;
      repeat (RESET_CYCLES + 4) @(posedge clk);
    end

    @(posedge apb_pclk);
    planned = clk_edge + offset;
    apb_begin(1'b0, ADDR_ID, 32'h0);
    fork
      begin
        wait_clk_edge(planned - number);
        #(0.3 * period_ns);
        if (rising) begin
          if (clk_edge - fall_edge < RESET_CYCLES) fail("rst_n low for less than its minimum");
          rst_n = 1'b1;
        end else begin
          rst_n     = 1'b0;
          fall_edge = clk_edge;
        end
      end
      apb_end(data, error, setup_edge, ready_edge);
    join

    refused = rising ? (number <= 4) : (number >= 3);
    if (access_edge != planned) fail($sformatf("access carried out at clk edge %0d, planned %0d", access_edge, planned));
    if (ready_edge == 0 || error !== refused) fail($sformatf("PSLVERR %b, expected %b", error, refused));
    if (!refused && data !== {ID_UNIT, 8'(sru_pkg::LANES)}) fail($sformatf("ID reads %h", data));

    if (!rising) begin
      wait_clk_edge(fall_edge + RESET_CYCLES);
      #(0.3 * period_ns);
      rst_n = 1'b1;
    end
    repeat (8) @(posedge clk);
    check_register(ADDR_STATUS, 32'h0000_0002);
  endtask

  // run
  initial begin
    logic [31:0] data;
    logic        error;
    int          setup_edge;
    int          ready_edge;
    int          latency;
    int          offset;

    read_vectors();
    #(RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    #(APB_RESET_CYCLES * apb_period_ns - RESET_CYCLES * period_ns);
    apb_presetn = 1'b1;
    repeat (4) @(posedge apb_pclk);

    // PREADY with idle cycles and back to back
    phase = "APB timing";
    latency = 0;
    for (int gap = 0; gap < 4; gap++) begin
      repeat (gap + 3) @(posedge apb_pclk);
      apb_begin(1'b0, ADDR_ID, 32'h0);
      apb_end(data, error, setup_edge, ready_edge);
      if (ready_edge == 0 || error !== 1'b0) fail("no OKAY response to a read of ID");
      if (gap == 0) latency = ready_edge - setup_edge;
      if (ready_edge - setup_edge != latency) fail($sformatf("read of ID took %0d edges after setup, the first took %0d", ready_edge - setup_edge, latency));
    end
    for (int n = 0; n < 4; n++) begin
      apb_begin(1'b0, ADDR_STATUS, 32'h0);
      apb_end(data, error, setup_edge, ready_edge);
      if (ready_edge == 0 || error !== 1'b0) fail("no OKAY response to a back-to-back read");
    end
    $display("APB: an access completes %0d apb_pclk edges after its setup cycle", latency);

    tcmd_values();

    // The refusal window of rule 1, against the register file's own edge
    phase = "access timing";
    @(posedge apb_pclk);
    offset = clk_edge;
    apb_begin(1'b0, ADDR_ID, 32'h0);
    apb_end(data, error, setup_edge, ready_edge);
    offset = access_edge - offset;
    for (int number = 1; number <= 4; number++) read_around_reset(1'b0, number, offset);
    for (int number = 3; number <= 6; number++) read_around_reset(1'b1, number, offset);
    $display("rule 1: reads reaching the register file %0d clk edges after they start refused from edge 3 low to edge 4 high", offset);

    phase = "configuration";
    for (int i = 0; i < 8; i++) write_row(i, table_rows[i]);
    write_moduli();
    enable_unit();

    core_reset_at(0.3);
    core_reset_at(0.8);

    for (int lead = 0; lead <= latency; lead++) apb_reset_ahead(lead, latency);
    for (int start = 1; start <= RESET_LAG + 2; start++) apb_release_access(start, latency);

    // PREADY is still checked in this last access and the idle edges after it
    phase = "end";
    check_register(ADDR_CTRL, 32'h0000_0001);
    repeat (4) @(posedge apb_pclk);
    $display("PREADY: high at %0d edges, low at all %0d edges with PSEL low", pready_edges, idle_edges);
    finish_bench();
  end

endmodule
