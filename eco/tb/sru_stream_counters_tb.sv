// Unit testbench of the output stream counters, built with WIDTH = 4 to reach the wrap and the saturation
module sru_stream_counters_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH         = 4;
  localparam int MAX_ERRORS    = 20;
  localparam int RANDOM_CYCLES = 8000;

  localparam logic [WIDTH-1:0] ALL_ONES = '1;

  logic             clk;
  logic             core_reset;
  logic             out_valid;
  logic             out_ready;
  logic             clear_count;
  logic             clear_stall;
  logic [WIDTH-1:0] out_count;
  logic [WIDTH-1:0] stall_count;

  sru_stream_counters #(.WIDTH(WIDTH)) dut (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (1'b0),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .clear_count (clear_count),
    .clear_stall (clear_stall),
    .out_count   (out_count),
    .stall_count (stall_count)
  );

  // bench state
  longint           cycle         = 0;
  int               errors        = 0;
  bit               finished      = 1'b0;
  bit               checking      = 1'b0;
  int               beat          = 0;
  logic [WIDTH-1:0] model_count   = '0;
  logic [WIDTH-1:0] model_stall   = '0;
  int               wraps         = 0;
  int               saturated     = 0;
  int               count_clashes = 0;
  int               stall_clashes = 0;
  int               resets        = 0;
  logic [31:0]      random_state  = 32'h2545_f491;

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "sru_stream_counters_tb failed");
    end
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) finish_bench();
  endfunction

  function automatic logic [31:0] draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // clock and watchdog
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    #(50_000.0);
    fail("watchdog");
    finish_bench();
  end

  // Model, worked from the inputs as the edge samples them. Inputs change
  // only at the falling edge, so the model and the counters see the same.
  always @(posedge clk) begin
    bit take;
    bit stall;
    cycle <= cycle + 1;
    take  = out_valid && out_ready;
    stall = out_valid && !out_ready;
    if (core_reset) begin
      beat        = 0;
      model_count = '0;
      model_stall = '0;
      resets++;
    end else begin
      if (clear_count) begin
        if (take && beat == 3) count_clashes++;
        model_count = '0;
      end else if (take && beat == 3) begin
        if (model_count == ALL_ONES) wraps++;
        model_count = model_count + 1'b1;
      end
      if (clear_stall) begin
        if (stall) stall_clashes++;
        model_stall = '0;
      end else if (stall) begin
        if (model_stall == ALL_ONES) saturated++;
        else model_stall = model_stall + 1'b1;
      end
      if (take) beat = (beat + 1) % 4;
    end
  end

  always @(negedge clk) begin
    if (checking && (out_count !== model_count || stall_count !== model_stall)) begin
      fail($sformatf("out_count %0d, stall_count %0d, expected %0d and %0d", out_count, stall_count, model_count, model_stall));
    end
  end

  // stimulus, applied at the falling edge
  task automatic step(input bit valid, input bit ready, input bit clear_out = 1'b0, input bit clear_stalls = 1'b0,
                      input bit reset = 1'b0);
    @(negedge clk);
    out_valid   = valid;
    out_ready   = ready;
    clear_count = clear_out;
    clear_stall = clear_stalls;
    core_reset  = reset;
  endtask

  task automatic expect_counts(input logic [WIDTH-1:0] count, input logic [WIDTH-1:0] stalls, input string where);
    @(negedge clk);
    if (out_count !== count || stall_count !== stalls) begin
      fail($sformatf("%s: out_count %0d, stall_count %0d, expected %0d and %0d", where, out_count, stall_count, count, stalls));
    end
  endtask

  task automatic apply_reset(input int cycles);
    for (int n = 0; n < cycles; n++) step(1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
  endtask

  initial begin
    int clear_range;
    bit valid;
    bit ready;
    bit clear_out;
    bit clear_stalls;
    bit reset;

    out_valid   = 1'b0;
    out_ready   = 1'b0;
    clear_count = 1'b0;
    clear_stall = 1'b0;
    core_reset  = 1'b1;
    apply_reset(4);
    checking = 1'b1;

    // wrap: 17 coefficients at full rate
    for (int n = 0; n < 4 * 17; n++) step(1'b1, 1'b1);
    step(1'b0, 1'b0);
    expect_counts(WIDTH'(1), '0, "after 17 coefficients");

    // saturation: 20 stalled cycles, then a clear in a stalled cycle
    for (int n = 0; n < 20; n++) step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    expect_counts(WIDTH'(1), ALL_ONES, "after 20 stalled cycles");
    step(1'b1, 1'b0, 1'b0, 1'b1);
    step(1'b1, 1'b0);
    step(1'b0, 1'b0);
    expect_counts(WIDTH'(1), WIDTH'(1), "after a clear in a stalled cycle and one more stall");

    // clear in the cycle of a fourth beat
    for (int n = 0; n < 3; n++) step(1'b1, 1'b1);
    step(1'b1, 1'b1, 1'b1, 1'b0);
    step(1'b0, 1'b0);
    expect_counts('0, WIDTH'(1), "after a clear with the fourth beat");

    // A clear does not restart the beat count: two beats, a clear, two beats.
    step(1'b1, 1'b1);
    step(1'b1, 1'b1);
    step(1'b0, 1'b0, 1'b1, 1'b1);
    step(1'b1, 1'b1);
    step(1'b1, 1'b1);
    step(1'b0, 1'b0);
    expect_counts(WIDTH'(1), '0, "after a clear between beats 1 and 2");

    // core reset after two beats and a few stalls: the beat count restarts
    step(1'b1, 1'b1);
    step(1'b1, 1'b1);
    for (int n = 0; n < 3; n++) step(1'b1, 1'b0);
    step(1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
    step(1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
    for (int n = 0; n < 4; n++) step(1'b1, 1'b1);
    step(1'b0, 1'b0);
    expect_counts(WIDTH'(1), '0, "after a core reset in the middle of a coefficient and four beats");

    // Random inputs, with an occasional reset. Clears come often in every
    // other stretch of 1000 cycles and rarely in the rest, so that both the
    // clashes and the wrap come up.
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      clear_range  = ((n / 1000) % 2 == 0) ? 16 : 1000;
      valid        = draw(4) != 0;
      ready        = draw(3) != 0;
      clear_out    = draw(clear_range) == 0;
      clear_stalls = draw(clear_range) == 0;
      reset        = draw(1500) == 0;
      step(valid, ready, clear_out, clear_stalls, reset);
    end
    step(1'b0, 1'b0);
    step(1'b0, 1'b0);

    $display("wraps %0d, cycles held at saturation %0d, clears with a count %0d, clears with a stall %0d, reset cycles %0d",
             wraps, saturated, count_clashes, stall_clashes, resets);
    if (wraps == 0 || saturated == 0 || count_clashes == 0 || stall_clashes == 0) fail("a case was never reached");
    finish_bench();
  end

endmodule
