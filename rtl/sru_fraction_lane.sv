// Fraction lane: F = sum of xq[i] * frac[i] over slots 0 to 6, kept exactly in
// 63 bits, then R = (F + 2^31) >> 32. The 28x32 product is formed a cycle
// ahead by a tree of 3:2 compressors and registered in carry-save form, so
// the one-cycle accumulate loop only adds three rows. R is ready nine cycles
// after slot 0 reaches the operand register and holds for eight cycles.
module sru_fraction_lane
  import sru_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,
  input  logic               valid,
  input  logic [2:0]         slot,
  input  logic [RES_W-1:0]   xq,
  input  logic [FRAC_W-1:0]  frac,
  output logic               round_valid,
  output logic [ROUND_W-1:0] round
);

  localparam int SUM_W     = ROUND_W + FRAC_W;
  localparam int PRODUCT_W = RES_W + FRAC_W;
  localparam int ROWS      = RES_W;

  // rows left after one level of 3:2 compressors
  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int n = 0; n < level; n++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic                 take;
  logic                 operand_clk;
  logic                 operand_valid;
  logic                 operand_first;
  logic                 operand_last;
  logic [RES_W-1:0]     operand_x;
  logic [FRAC_W-1:0]    operand_frac;

  logic [PRODUCT_W-1:0] partial [ROWS];

  logic                 product_clk;
  logic                 product_valid;
  logic                 product_first;
  logic                 product_last;
  logic [PRODUCT_W-1:0] product_sum;
  logic [PRODUCT_W-1:0] product_carry;

  logic                 sum_clk;
  logic                 sum_done;
  logic [SUM_W-1:0]     sum;

  logic                 round_clk;

  // Slot 7 carries no Q residue.
  assign take = valid & (slot != 3'd7);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_done      <= 1'b0;
      round_valid   <= 1'b0;
    end else begin
      operand_valid <= take;
      product_valid <= operand_valid;
      sum_done      <= product_valid & product_last;
      round_valid   <= sum_done;
    end
  end

  // Operands
  sru_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (take),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_x     <= xq;
    operand_frac  <= frac;
    operand_first <= slot == 3'd0;
    operand_last  <= slot == 3'd6;
  end

  // Partial products, one per bit of xq
  for (genvar k = 0; k < ROWS; k++) begin : g_row
    assign partial[k] = operand_x[k] ? PRODUCT_W'(operand_frac) << k : '0;
  end

  // Compressor tree. Every row stays below the product, so 60 bits lose
  // nothing.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN     = rows_at(level);
    localparam int GROUPS = IN / 3;

    logic [PRODUCT_W-1:0] in_rows [IN];
    logic [PRODUCT_W-1:0] out_rows [rows_at(level + 1)];

    if (level == 0) begin : g_first
      assign in_rows = partial;
    end else begin : g_next
      assign in_rows = g_level[level-1].out_rows;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [PRODUCT_W-1:0] a;
      logic [PRODUCT_W-1:0] b;
      logic [PRODUCT_W-1:0] c;

      assign a = in_rows[3*g];
      assign b = in_rows[3*g+1];
      assign c = in_rows[3*g+2];
      assign out_rows[2*g]   = a ^ b ^ c;
      assign out_rows[2*g+1] = ((a & b) | (c & (a ^ b))) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
      assign out_rows[r - GROUPS] = in_rows[r];
    end
  end

  // Carry-save product
  sru_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum   <= g_level[LEVELS-1].out_rows[0];
    product_carry <= g_level[LEVELS-1].out_rows[1];
    product_first <= operand_first;
    product_last  <= operand_last;
  end

  // Accumulate loop
  sru_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= (product_first ? '0 : sum) + SUM_W'(product_sum) + SUM_W'(product_carry);
  end

  // Round half up
  sru_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (sum_done),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round <= sum[SUM_W-1:FRAC_W] + ROUND_W'(sum[FRAC_W-1]);
  end

endmodule
