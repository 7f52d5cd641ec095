// 512-word output ring over two SRAMs, with even words in one and odd words in
// the other. The writer advances one word a cycle and never waits, and the
// reader takes the oldest unread word whenever the FIFO has room for it. When
// the writer holds that word's SRAM, the reader takes the next word from the
// other SRAM first and the skipped one a cycle later, so a change of phase
// between the two costs no read.
module sru_output_ring (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        write_valid,
  input  logic [55:0] write_data,
  input  logic [2:0]  fifo_head,
  output logic        read_valid,
  output logic [1:0]  read_slot,
  output logic [55:0] read_data
);

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        skipped;
  logic [9:0]  ring_words;
  logic        first_ready;
  logic        second_ready;
  logic        conflict;
  logic        read_first;
  logic        read_second;
  logic        read_odd_word;
  logic        read_odd;
  logic        write_even;
  logic        write_odd;

  // the top byte of each word is written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // oldest unread word and the one after it
  assign ring_words    = write_pointer - read_pointer;
  assign first_ready   = (ring_words != 10'd0) & ((read_pointer[2:0] - fifo_head) < 3'd4);
  assign second_ready  = (ring_words > 10'd1) & ((read_pointer[2:0] + 3'd1 - fifo_head) < 3'd4);
  assign conflict      = write_valid & (write_pointer[0] == read_pointer[0]);

  // With skipped set the next word is already read, and the writer has moved
  // to the other SRAM, so the oldest word is read at once.
  assign read_first    = first_ready & ~conflict;
  assign read_second   = ~skipped & first_ready & conflict & second_ready;
  assign read_odd_word = read_pointer[0] ^ read_second;
  assign write_even    = write_valid & ~write_pointer[0];
  assign write_odd     = write_valid & write_pointer[0];

  // pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 10'd0;
      read_pointer  <= 10'd0;
      skipped       <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {9'd0, write_valid};
      if (read_first) begin
        read_pointer <= read_pointer + (skipped ? 10'd2 : 10'd1);
      end
      skipped    <= read_second | (skipped & ~read_first);
      read_valid <= read_first | read_second;
    end
  end

  always_ff @(posedge clk) begin
    read_odd  <= read_odd_word;
    read_slot <= read_pointer[1:0] + {1'b0, read_second};
  end

  // Even SRAM: the even one of the oldest word and the next. The odd SRAM
  // reads at the same address either way.
  sru_sram_256x64 u_even (
    .clk   (clk),
    .ce    (write_even | ((read_first | read_second) & ~read_odd_word)),
    .we    (write_even),
    .addr  (write_even ? write_pointer[8:1] : read_pointer[8:1] + {7'd0, read_pointer[0]}),
    .wdata ({8'd0, write_data}),
    .rdata (even_rdata)
  );

  sru_sram_256x64 u_odd (
    .clk   (clk),
    .ce    (write_odd | ((read_first | read_second) & read_odd_word)),
    .we    (write_odd),
    .addr  (write_odd ? write_pointer[8:1] : read_pointer[8:1]),
    .wdata ({8'd0, write_data}),
    .rdata (odd_rdata)
  );

  assign read_data = read_odd ? odd_rdata[55:0] : even_rdata[55:0];

endmodule
