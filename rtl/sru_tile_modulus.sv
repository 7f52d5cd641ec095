// Modulus and Barrett constant of the tile, loaded over the constant slice
module sru_tile_modulus
  import sru_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [1:0]           load,
  input  logic [RES_W-1:0]     word,
  output logic [RES_W-1:0]     modulus,
  output logic [BARRETT_W-1:0] barrett
);

  localparam int HIGH_W = BARRETT_W - RES_W;

  logic bank_clk;

  sru_clock_gate u_gate (
    .clk       (clk),
    .enable    (load != LOAD_NONE),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      modulus <= '0;
      barrett <= '0;
    end else begin
      if (load == LOAD_MODULUS) begin
        modulus <= word;
      end
      if (load == LOAD_BARRETT_LO) begin
        barrett[RES_W-1:0] <= word;
      end
      if (load == LOAD_BARRETT_HI) begin
        barrett[BARRETT_W-1:RES_W] <= word[HIGH_W-1:0];
      end
    end
  end

endmodule
