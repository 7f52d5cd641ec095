// Bohol-SRU top: input buffer, sequencer, constant table, broadcast root and
// fraction lanes around eight tiles, with the control and the output buffer.
module sru
  import sru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [111:0]           in_data,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [55:0]            out_data,

  input  logic                   apb_pclk,
  input  logic                   apb_presetn,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int WORD_W = 2 * RES_W;

  logic                               core_reset;
  logic                               apb_reset;
  logic                               apb_reset_core;

  logic                               cfg_enable;
  logic [2:0]                         cfg_pset;
  logic [TILES*RES_W-1:0]             cfg_modulus;
  logic [TILES*BARRETT_W-1:0]         cfg_barrett;
  logic                               status_idle;
  logic                               tbl_req;
  logic                               tbl_write;
  logic [5:0]                         tbl_row;
  logic [ROW_W-1:0]                   tbl_wdata;
  logic                               tbl_done;
  logic [ROW_W-1:0]                   tbl_rdata;

  logic [1:0]                         bank_full;
  logic                               buffer_empty;
  logic                               read_valid;
  logic                               read_bank;
  logic [2:0]                         read_slot;
  logic [5:0]                         read_coefficient;
  logic                               release_bank;
  logic                               word_read;

  logic                               bcast_valid;
  logic [2:0]                         bcast_slot;
  logic [1:0]                         bcast_load;
  logic [LANES*WORD_W-1:0]            word;
  logic [ROW_W-1:0]                   row;

  logic [LANES-1:0]                   lane_round_valid;
  logic [LANES*ROUND_W-1:0]           lane_round;

  logic [TILES-1:0]                   tile_rst_n;
  logic [TILES-1:0]                   bc_valid;
  logic [TILES-1:0][2:0]              bc_slot;
  logic [TILES-1:0][LANES*RES_W-1:0]  bc_q;
  logic [TILES-1:0][LANES*RES_W-1:0]  bc_p;
  logic [TILES-1:0]                   bc_p_take;
  logic [TILES-1:0][RES_W-1:0]        bc_const;
  logic [TILES-1:0][1:0]              bc_load;
  logic [TILES-1:0]                   bc_round_valid;
  logic [TILES-1:0][ROUND_W-1:0]      bc_round;
  logic [TILES-1:0]                   tile_res_valid;
  logic [TILES-1:0][RES_W-1:0]        tile_res_data;
  logic [TILES-1:0][7:0]              tile_scan_unused;

  logic                               result_clk;
  logic                               result_valid;
  logic [TILES-1:0][RES_W-1:0]        result_data;

  // Resets
  sru_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  sru_reset_sync u_apb_reset (
    .clk   (apb_pclk),
    .rst_n (apb_presetn),
    .reset (apb_reset)
  );

  sru_reset_sync u_apb_reset_core (
    .clk   (clk),
    .rst_n (apb_presetn),
    .reset (apb_reset_core)
  );

  // Control
  sru_control u_control (
    .clk            (clk),
    .core_reset     (core_reset),
    .apb_reset_core (apb_reset_core),
    .apb_pclk       (apb_pclk),
    .apb_reset      (apb_reset),
    .scan_en        (scan_en),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cfg_enable     (cfg_enable),
    .cfg_pset       (cfg_pset),
    .cfg_modulus    (cfg_modulus),
    .cfg_barrett    (cfg_barrett),
    .status_idle    (status_idle),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_row        (tbl_row),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata)
  );

  // Input buffer and sequencer
  sru_input_buffer u_input_buffer (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .bank_full        (bank_full),
    .empty            (buffer_empty),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_slot        (read_slot),
    .read_coefficient (read_coefficient),
    .release_bank     (release_bank),
    .word             (word)
  );

  sru_sequencer u_sequencer (
    .clk              (clk),
    .core_reset       (core_reset),
    .cfg_enable       (cfg_enable),
    .bank_full        (bank_full),
    .buffer_empty     (buffer_empty),
    .word_read        (word_read),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_slot        (read_slot),
    .read_coefficient (read_coefficient),
    .release_bank     (release_bank),
    .bcast_valid      (bcast_valid),
    .bcast_slot       (bcast_slot),
    .bcast_load       (bcast_load),
    .status_idle      (status_idle)
  );

  // Constant table
  sru_const_table u_const_table (
    .clk        (clk),
    .core_reset   (core_reset),
    .access_reset (apb_reset_core),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .read_slot  (read_slot),
    .cfg_pset   (cfg_pset),
    .row        (row),
    .tbl_req    (tbl_req),
    .tbl_write  (tbl_write),
    .tbl_row    (tbl_row),
    .tbl_wdata  (tbl_wdata),
    .tbl_done   (tbl_done),
    .tbl_rdata  (tbl_rdata)
  );

  // Fraction lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sru_fraction_lane u_fraction (
      .clk         (clk),
      .core_reset  (core_reset),
      .scan_en     (scan_en),
      .valid       (bcast_valid),
      .slot        (bcast_slot),
      .xq          (word[l*WORD_W +: RES_W]),
      .frac        (row[ROW_W-1 -: FRAC_W]),
      .round_valid (lane_round_valid[l]),
      .round       (lane_round[l*ROUND_W +: ROUND_W])
    );
  end

  // Broadcast root
  sru_root u_root (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .bcast_valid    (bcast_valid),
    .bcast_slot     (bcast_slot),
    .bcast_load     (bcast_load),
    .word           (word),
    .constants      (row[TILES*RES_W-1:0]),
    .cfg_modulus    (cfg_modulus),
    .cfg_barrett    (cfg_barrett),
    .round_valid    (lane_round_valid[0]),
    .round          (lane_round),
    .tile_rst_n     (tile_rst_n),
    .bc_valid       (bc_valid),
    .bc_slot        (bc_slot),
    .bc_q           (bc_q),
    .bc_p           (bc_p),
    .bc_p_take      (bc_p_take),
    .bc_const       (bc_const),
    .bc_load        (bc_load),
    .bc_round_valid (bc_round_valid),
    .bc_round       (bc_round)
  );

  // Tiles, tile j for P modulus j
  for (genvar j = 0; j < TILES; j++) begin : g_tile
    sru_tile u_tile (
      .clk            (clk),
      .rst_n          (tile_rst_n[j]),
      .bc_valid       (bc_valid[j]),
      .bc_slot        (bc_slot[j]),
      .bc_q           (bc_q[j]),
      .bc_p           (bc_p[j]),
      .bc_p_take      (bc_p_take[j]),
      .bc_const       (bc_const[j]),
      .bc_load        (bc_load[j]),
      .bc_round_valid (bc_round_valid[j]),
      .bc_round       (bc_round[j]),
      .res_valid      (tile_res_valid[j]),
      .res_data       (tile_res_data[j]),
      .scan_en        (scan_en),
      .scan_in        (8'd0),
      .scan_out       (tile_scan_unused[j])
    );
  end

  // Result capture
  sru_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (tile_res_valid[0]),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= tile_res_valid[0];
    end
  end

  always_ff @(posedge result_clk) begin
    result_data <= tile_res_data;
  end

  // Output buffer
  sru_output_buffer u_output_buffer (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .res_valid  (result_valid),
    .res_data   (result_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .word_read  (word_read)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  logic [SCAN_CHAINS-1:0] scan_in_unused;

  assign scan_in_unused = scan_in;

  // Checks
  results_agree : assert property (@(posedge clk) disable iff (core_reset)
    (tile_res_valid == '0) || (tile_res_valid == '1));

  lanes_in_step : assert property (@(posedge clk) disable iff (core_reset)
    (lane_round_valid == '0) || (lane_round_valid == '1));

endmodule
