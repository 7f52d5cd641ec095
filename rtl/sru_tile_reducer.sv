// Modular reducer shared by the lanes. It adds R to the waiting lane sum and
// reduces S = sum + R with a Barrett quotient estimate followed by two
// conditional subtractions. One S enters every 8 / LANES cycles, and its
// result leaves at the time that the broadcast schedule fixes.
module sru_tile_reducer
  import sru_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              round_valid,
  input  logic [ROUND_W-1:0]                round,
  input  logic [2*RES_W+$clog2(SLOTS)-1:0]  sum,
  input  logic [RES_W-1:0]                  modulus,
  input  logic [BARRETT_W-1:0]              barrett,
  output logic                              result_valid,
  output logic [RES_W-1:0]                  result
);

  localparam int SUM_W       = $bits(sum);
  localparam int REMAINDER_W = RES_W + 2;

  // Barrett estimate q = ((S >> 26) * (2^32 + BARRETT)) >> 34, split at
  // bit 16 of the multiplier. Only q mod 2^REMAINDER_W is needed.
  localparam int X_SHIFT     = 26;
  localparam int X_W         = SUM_W - X_SHIFT;
  localparam int SPLIT       = 16;
  localparam int LOW_W       = X_W + SPLIT;
  localparam int Q_SHIFT     = 34 - SPLIT;
  localparam int ESTIMATE_W  = Q_SHIFT + REMAINDER_W;

  // Six working stages (total, estimate, quotient, remainder, reduced and
  // result) lie between the R pin register and the output register. Plain
  // delay registers make up the rest of the result time.
  localparam int DELAY  = RESULT_DELAY - ROUND_DELAY - 8;
  localparam int STAGES = 6 + DELAY;

  logic [STAGES-1:0]         stage_valid;
  logic                      datapath_clk;
  logic                      output_clk;
  logic [SUM_W-1:0]          total;
  logic [X_W-1:0]            x;
  logic [X_W-1:0]            estimate_low;
  logic [ESTIMATE_W-1:0]     estimate_high;
  logic [REMAINDER_W-1:0]    low_at_estimate;
  logic [REMAINDER_W-1:0]    quotient;
  logic [REMAINDER_W-1:0]    low_at_quotient;
  logic [REMAINDER_W-1:0]    remainder;
  logic [REMAINDER_W-1:0]    twice_modulus;
  logic [REMAINDER_W:0]      first_difference;
  logic [REMAINDER_W-1:0]    reduced;
  logic [REMAINDER_W:0]      second_difference;
  logic [DELAY:0][RES_W-1:0] result_line;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid  <= '0;
      result_valid <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[STAGES-2:0], round_valid};
      result_valid <= stage_valid[STAGES-1];
    end
  end

  // Clock gates
  sru_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (round_valid | (|stage_valid[STAGES-2:0])),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  sru_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (stage_valid[STAGES-1]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Total
  always_ff @(posedge datapath_clk) begin
    total <= sum + SUM_W'(round);
  end

  // Estimate partial products. The low product's bits below SPLIT carry
  // nothing into the sum, so they are dropped.
  assign x = total[SUM_W-1:X_SHIFT];

  always_ff @(posedge datapath_clk) begin
    estimate_low    <= X_W'((LOW_W'(x) * LOW_W'(barrett[SPLIT-1:0])) >> SPLIT);
    estimate_high   <= ESTIMATE_W'(x) * ESTIMATE_W'({1'b1, barrett[BARRETT_W-1:SPLIT]});
    low_at_estimate <= total[REMAINDER_W-1:0];
  end

  // Quotient
  always_ff @(posedge datapath_clk) begin
    quotient        <= REMAINDER_W'((ESTIMATE_W'(estimate_low) + estimate_high) >> Q_SHIFT);
    low_at_quotient <= low_at_estimate;
  end

  // Remainder
  always_ff @(posedge datapath_clk) begin
    remainder <= low_at_quotient - quotient * REMAINDER_W'(modulus);
  end

  // Corrections. S stays below 2^59, so with a valid modulus and Barrett
  // constant the remainder is already below 2p. The first subtraction acts
  // only on other register values, whose result is still defined.
  assign twice_modulus     = {1'b0, modulus, 1'b0};
  assign first_difference  = {1'b0, remainder} - {1'b0, twice_modulus};
  assign second_difference = {1'b0, reduced} - {3'b0, modulus};

  always_ff @(posedge datapath_clk) begin
    if (first_difference[REMAINDER_W]) begin
      reduced <= remainder;
    end else begin
      reduced <= first_difference[REMAINDER_W-1:0];
    end

    if (second_difference[REMAINDER_W]) begin
      result_line[0] <= reduced[RES_W-1:0];
    end else begin
      result_line[0] <= second_difference[RES_W-1:0];
    end

    for (int stage = 1; stage <= DELAY; stage++) begin
      result_line[stage] <= result_line[stage-1];
    end
  end

  // Output register
  always_ff @(posedge output_clk) begin
    if (reset) begin
      result <= '0;
    end else begin
      result <= result_line[DELAY];
    end
  end

endmodule
