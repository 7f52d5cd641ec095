// Broadcast root: the launch registers that drive the eight tiles. Each tile
// gets its own copy of the bus, because the tiles lie 50 to 300 um away in
// every direction, and its own slice of the table row or, while loading, its
// modulus words. R of each lane is picked from the fraction lanes into one
// register and launched so that it reaches the pins exactly ROUND_DELAY +
// l * LANE_STRIDE cycles after slot 0.
module sru_root
  import sru_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic                                scan_en,

  input  logic                                bcast_valid,
  input  logic [2:0]                          bcast_slot,
  input  logic [1:0]                          bcast_load,
  input  logic [LANES*2*RES_W-1:0]            word,
  input  logic [TILES*RES_W-1:0]              constants,
  input  logic [TILES*RES_W-1:0]              cfg_modulus,
  input  logic [TILES*BARRETT_W-1:0]          cfg_barrett,
  input  logic                                round_valid,
  input  logic [LANES*ROUND_W-1:0]            round,

  output logic [TILES-1:0]                    tile_rst_n,
  output logic [TILES-1:0]                    bc_valid,
  output logic [TILES-1:0][2:0]               bc_slot,
  output logic [TILES-1:0][LANES*RES_W-1:0]   bc_q,
  output logic [TILES-1:0][LANES*RES_W-1:0]   bc_p,
  output logic [TILES-1:0]                    bc_p_take,
  output logic [TILES-1:0][RES_W-1:0]         bc_const,
  output logic [TILES-1:0][1:0]               bc_load,
  output logic [TILES-1:0]                    bc_round_valid,
  output logic [TILES-1:0][ROUND_W-1:0]       bc_round
);

  localparam int WORD_W = 2 * RES_W;

  // round_valid comes this many cycles after slot 0 at the pins
  localparam int ROUND_READY = 9;

  // the select register and the launch copies take two more cycles
  localparam int ROUND_WAIT = ROUND_DELAY - ROUND_READY - 2;
  localparam int WAIT_LAST  = ROUND_WAIT + (LANES - 1) * LANE_STRIDE;

  logic [LANES*RES_W-1:0] lane_q;
  logic [LANES*RES_W-1:0] lane_p;
  logic                   data_enable;

  logic [WAIT_LAST:1]     round_wait;
  logic                   select_load;
  logic [ROUND_W-1:0]     select_next;
  logic                   select_clk;
  logic                   select_valid;
  logic [ROUND_W-1:0]     select;

  // Residues of the lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_q[l*RES_W +: RES_W] = word[l*WORD_W +: RES_W];
      lane_p[l*RES_W +: RES_W] = word[l*WORD_W + RES_W +: RES_W];
    end
  end

  assign data_enable = bcast_valid | (bcast_load != LOAD_NONE);

  // R of each lane, in turn
  always_ff @(posedge clk) begin
    if (core_reset) begin
      round_wait   <= '0;
      select_valid <= 1'b0;
    end else begin
      round_wait   <= WAIT_LAST'({round_wait, round_valid});
      select_valid <= select_load;
    end
  end

  always_comb begin
    select_load = 1'b0;
    select_next = round[ROUND_W-1:0];
    for (int l = 0; l < LANES; l++) begin
      if (round_wait[ROUND_WAIT + l * LANE_STRIDE]) begin
        select_load = 1'b1;
        select_next = round[l*ROUND_W +: ROUND_W];
      end
    end
  end

  sru_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_load),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select <= select_next;
  end

  // Launch copies, one per tile
  for (genvar j = 0; j < TILES; j++) begin : g_tile
    logic                   data_clk;
    logic                   round_clk;
    logic [RES_W-1:0]       const_next;
    logic [2:0]             slot_copy;
    logic [LANES*RES_W-1:0] q_copy;
    logic [LANES*RES_W-1:0] p_copy;
    logic [RES_W-1:0]       const_copy;
    logic [ROUND_W-1:0]     round_copy;

    always_comb begin
      case (bcast_load)
        LOAD_MODULUS:    const_next = cfg_modulus[j*RES_W +: RES_W];
        LOAD_BARRETT_LO: const_next = cfg_barrett[j*BARRETT_W +: RES_W];
        LOAD_BARRETT_HI: const_next = RES_W'(cfg_barrett[j*BARRETT_W + RES_W +: BARRETT_W - RES_W]);
        default:         const_next = constants[j*RES_W +: RES_W];
      endcase
    end

    always_ff @(posedge clk) begin
      tile_rst_n[j] <= ~core_reset;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        bc_valid[j]       <= 1'b0;
        bc_p_take[j]      <= 1'b0;
        bc_load[j]        <= LOAD_NONE;
        bc_round_valid[j] <= 1'b0;
      end else begin
        bc_valid[j]       <= bcast_valid;
        bc_p_take[j]      <= bcast_valid & (bcast_slot == 3'(j));
        bc_load[j]        <= bcast_load;
        bc_round_valid[j] <= select_valid;
      end
    end

    sru_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (data_enable),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      slot_copy  <= bcast_slot;
      q_copy     <= lane_q;
      p_copy     <= lane_p;
      const_copy <= const_next;
    end

    assign bc_slot[j]  = slot_copy;
    assign bc_q[j]     = q_copy;
    assign bc_p[j]     = p_copy;
    assign bc_const[j] = const_copy;

    sru_clock_gate u_round_gate (
      .clk       (clk),
      .enable    (select_valid),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (round_clk)
    );

    always_ff @(posedge round_clk) begin
      round_copy <= select;
    end

    assign bc_round[j] = round_copy;
  end

endmodule
