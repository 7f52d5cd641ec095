// Reset synchronizer: the active-low asynchronous reset input becomes an
// active-high synchronous reset, asserted while the input is low and for two
// cycles after it rises.
module sru_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    reset  <= stage1;
  end

endmodule
