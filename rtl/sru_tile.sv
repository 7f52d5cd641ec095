// Bohol-SRU tile, serving one P modulus. Every input is registered at the
// pins, and LANES lanes in lockstep multiply and accumulate one coefficient
// each over the eight slots of a group. The shared reducer then adds R to each
// lane's sum in turn, lane 0 first, and reduces it modulo the loaded modulus.
// Scan chains are stitched in the layout, so scan_out is tied off and scan_in
// is not read here.
module sru_tile
  import sru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bc_valid,
  input  logic [2:0]             bc_slot,
  input  logic [RES_W*LANES-1:0] bc_q,
  input  logic [RES_W*LANES-1:0] bc_p,
  input  logic                   bc_p_take,
  input  logic [RES_W-1:0]       bc_const,
  input  logic [1:0]             bc_load,
  input  logic                   bc_round_valid,
  input  logic [ROUND_W-1:0]     bc_round,
  output logic                   res_valid,
  output logic [RES_W-1:0]       res_data,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // Eight 56-bit products stay 2^32 - 8 below 2^59, which leaves room for R.
  localparam int SUM_W     = 2 * RES_W + $clog2(SLOTS);
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic                   reset;
  logic                   pin_valid;
  logic [2:0]             pin_slot;
  logic [RES_W*LANES-1:0] pin_q;
  logic [RES_W*LANES-1:0] pin_p;
  logic                   pin_take;
  logic [RES_W-1:0]       pin_const;
  logic [1:0]             pin_load;
  logic                   pin_round_valid;
  logic [ROUND_W-1:0]     pin_round;

  logic                   take;
  logic                   last_slot;
  logic                   select_valid;
  logic                   select_first;
  logic                   select_last;
  logic                   product_valid;
  logic                   product_first;
  logic                   product_last;
  logic                   sum_done;
  logic                   lane_clk;
  logic [RES_W-1:0]       select_const;
  logic [SUM_W*LANES-1:0] lane_sums;
  logic [LANE_BITS-1:0]   round_lane;
  logic [SUM_W-1:0]       waiting_sum;
  logic [RES_W-1:0]       modulus;
  logic [BARRETT_W-1:0]   barrett;

  // Pin registers
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid       <= 1'b0;
      pin_load        <= LOAD_NONE;
      pin_round_valid <= 1'b0;
    end else begin
      pin_valid       <= bc_valid;
      pin_load        <= bc_load;
      pin_round_valid <= bc_round_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_slot  <= bc_slot;
    pin_q     <= bc_q;
    pin_p     <= bc_p;
    pin_take  <= bc_p_take;
    pin_const <= bc_const;
    pin_round <= bc_round;
  end

  // Slot control
  assign take      = pin_valid & pin_take;
  assign last_slot = pin_slot == 3'(SLOTS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid  <= 1'b0;
      product_valid <= 1'b0;
      sum_done      <= 1'b0;
    end else begin
      select_valid  <= pin_valid;
      product_valid <= select_valid;
      sum_done      <= product_valid & product_last;
    end
  end

  always_ff @(posedge clk) begin
    select_first  <= pin_slot == 3'd0;
    select_last   <= last_slot;
    product_first <= select_first;
    product_last  <= select_last;
  end

  // Lanes
  sru_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (pin_valid | select_valid | product_valid | sum_done),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    select_const <= pin_const;
  end

  // Slot 0 of a group is at the pins in cycle T, so its last product enters
  // the accumulator at T + 10 and sum_done is high in T + 11, when the lane
  // copies its sum into its hold. The next group can overwrite the hold at
  // the end of T + 19 at the earliest. R of lane l is registered in
  // T + ROUND_DELAY + 1 + l * LANE_STRIDE, which must lie in T + 12 to T + 19
  // (T + 15 and T + 19 with two lanes).
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    sru_tile_lane u_lane (
      .clk       (lane_clk),
      .q         (pin_q[lane*RES_W +: RES_W]),
      .p         (pin_p[lane*RES_W +: RES_W]),
      .take      (take),
      .last_slot (last_slot),
      .constant  (select_const),
      .first     (product_first),
      .done      (sum_done),
      .sum       (lane_sums[lane*SUM_W +: SUM_W])
    );
  end

  // Lane order of R
  always_ff @(posedge clk) begin
    if (reset) begin
      round_lane <= '0;
    end else if (pin_round_valid) begin
      if (round_lane == LANE_BITS'(LANES - 1)) begin
        round_lane <= '0;
      end else begin
        round_lane <= round_lane + 1'b1;
      end
    end
  end

  assign waiting_sum = lane_sums[round_lane*SUM_W +: SUM_W];

  // Modulus and reducer
  sru_tile_modulus u_modulus (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (pin_load),
    .word    (pin_const),
    .modulus (modulus),
    .barrett (barrett)
  );

  sru_tile_reducer u_reducer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .round_valid  (pin_round_valid),
    .round        (pin_round),
    .sum          (waiting_sum),
    .modulus      (modulus),
    .barrett      (barrett),
    .result_valid (res_valid),
    .result       (res_data)
  );

  assign scan_out = '0;

  // Schedule checks
  for (genvar lane = 0; lane < LANES; lane++) begin : round_checks
    round_after_sum : assert property (
      @(posedge clk) disable iff (reset)
      pin_round_valid && round_lane == LANE_BITS'(lane)
      |-> $past(sum_done, ROUND_DELAY - SLOTS - 2 + lane * LANE_STRIDE)
    );
  end

  load_between_groups : assert property (
    @(posedge clk) disable iff (reset)
    pin_load != LOAD_NONE |-> !pin_valid
  );

  groups_start_at_zero : assert property (
    @(posedge clk) disable iff (reset)
    pin_valid && !$past(pin_valid) |-> pin_slot == 3'd0
  );

  slots_in_order : assert property (
    @(posedge clk) disable iff (reset)
    pin_valid && pin_slot != 3'(SLOTS - 1) |=> pin_valid && pin_slot == $past(pin_slot) + 3'd1
  );

endmodule
