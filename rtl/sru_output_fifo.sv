// Four-word output FIFO and the registered output port. Word n of the ring
// goes to entry n mod 4, so the ring may fill two entries out of order, and
// the port takes the entries in order. The ring reads a word only while it
// lies within four words of the head.
module sru_output_fifo (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [1:0]  push_slot,
  input  logic [55:0] push_data,
  output logic [2:0]  head,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [55:0] out_data
);

  logic [55:0] entry [4];
  logic [3:0]  filled;
  logic        load;

  assign load = filled[head[1:0]] & (~out_valid | out_ready);

  // entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_push;
    logic        entry_clock;
    logic [55:0] entry_value;

    assign entry_push = push & (push_slot == i);

    sru_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_push),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= push_data;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        filled[i] <= 1'b0;
      end else if (entry_push) begin
        filled[i] <= 1'b1;
      end else if (load & (head[1:0] == i)) begin
        filled[i] <= 1'b0;
      end
    end

    assign entry[i] = entry_value;
  end

  // head and output register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head      <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      head      <= head + {2'd0, load};
      out_valid <= load | (out_valid & ~out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= entry[head[1:0]];
    end
  end

endmodule
