// Output collector in front of the ring and the output FIFO. The eight results
// of a coefficient are taken in one cycle and written to the ring as four
// words {y[2k+1], y[2k]} in the next four cycles, so a new coefficient may
// arrive in the cycle that writes the last word of the one before.
module sru_output_buffer
  import sru_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic                   res_valid,
  input  logic [TILES*RES_W-1:0] res_data,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [55:0]            out_data,
  output logic                   word_read
);

  logic [55:0] collected [4];
  logic        collect_clock;
  logic        write_valid;
  logic [1:0]  write_word;
  logic [2:0]  fifo_head;
  logic        read_valid;
  logic [1:0]  read_slot;
  logic [55:0] read_data;

  // collector
  sru_clock_gate u_collect_gate (
    .clk       (clk),
    .enable    (res_valid),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (collect_clock)
  );

  for (genvar k = 0; k < 4; k++) begin : g_collect
    always_ff @(posedge collect_clock) begin
      collected[k] <= res_data[56*k +: 56];
    end
  end

  // word sequence
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
      write_word  <= 2'd0;
    end else if (res_valid) begin
      write_valid <= 1'b1;
      write_word  <= 2'd0;
    end else if (write_valid) begin
      write_valid <= write_word != 2'd3;
      write_word  <= write_word + 2'd1;
    end
  end

  sru_output_ring u_ring (
    .clk         (clk),
    .core_reset  (core_reset),
    .write_valid (write_valid),
    .write_data  (collected[write_word]),
    .fifo_head   (fifo_head),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_data   (read_data)
  );

  sru_output_fifo u_fifo (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .push       (read_valid),
    .push_slot  (read_slot),
    .push_data  (read_data),
    .head       (fifo_head),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

  assign word_read = read_valid;

endmodule
