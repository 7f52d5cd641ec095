// Input buffer: two banks of two 256x64 SRAMs, each bank holding one block of
// 64 coefficients. Word i of coefficient n goes to SRAM (i xor n) mod 2 of the
// filling bank at address 4n + i/2, so in every slot each lane finds its word
// in an SRAM of its own. The sequencer frees a bank one cycle before its last
// read, and in_ready follows at once, so the next block's first write lands in
// the cycle after that read.
module sru_input_buffer
  import sru_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic                       scan_en,
  input  logic                       cfg_enable,

  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [4*RES_W-1:0]         in_data,

  output logic [1:0]                 bank_full,
  output logic                       empty,
  input  logic                       read_valid,
  input  logic                       read_bank,
  input  logic [2:0]                 read_slot,
  input  logic [5:0]                 read_coefficient,
  input  logic                       release_bank,

  output logic [LANES*2*RES_W-1:0]   word
);

  localparam int WORD_W = 2 * RES_W;
  localparam int RAM_W  = 64;

  logic                transfer;
  logic                block_done;
  logic [7:0]          fill_count;
  logic                fill_bank;
  logic [7:0]          fill_count_next;
  logic                fill_bank_next;
  logic [1:0]          full_next;

  logic                beat_clk;
  logic                beat_valid;
  logic                beat_bank;
  logic [7:0]          beat_address;
  logic [4*RES_W-1:0]  beat;

  logic [LANES-1:0]    lane_ram;
  logic [7:0]          lane_address [LANES];
  logic [RAM_W-1:0]    ram_rdata [4];

  logic                word_clk;
  logic                read_valid_d;
  logic                read_bank_d;
  logic [LANES-1:0]    lane_ram_d;

  // Block fill and bank hand-over
  assign transfer        = in_valid & in_ready;
  assign block_done      = transfer & (fill_count == 8'd255);
  assign fill_count_next = fill_count + 8'(transfer);
  assign fill_bank_next  = fill_bank ^ block_done;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      full_next[b] = bank_full[b];
      if (release_bank && read_bank == 1'(b)) begin
        full_next[b] = 1'b0;
      end
      if (block_done && fill_bank == 1'(b)) begin
        full_next[b] = 1'b1;
      end
    end
  end

  // While disabled, a begun block is still taken to its end.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_count <= '0;
      fill_bank  <= 1'b0;
      bank_full  <= '0;
      in_ready   <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      fill_count <= fill_count_next;
      fill_bank  <= fill_bank_next;
      bank_full  <= full_next;
      in_ready   <= ~full_next[fill_bank_next] & (cfg_enable | (fill_count_next != 8'd0));
      beat_valid <= transfer;
    end
  end

  assign empty = (bank_full == 2'b00) && (fill_count == 8'd0);

  // Port register
  sru_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (transfer),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat         <= in_data;
    beat_bank    <= fill_bank;
    beat_address <= fill_count;
  end

  // Read addresses of the lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ram[l]     = read_slot[0] ^ read_coefficient[0] ^ 1'(l);
      lane_address[l] = {read_coefficient + 6'(l), read_slot[2:1]};
    end
  end

  // SRAMs, 2 * bank + side
  for (genvar r = 0; r < 4; r++) begin : g_ram
    localparam logic BANK = 1'(r / 2);
    localparam logic SIDE = 1'(r % 2);

    logic              write;
    logic              read;
    logic [7:0]        read_address;
    logic [WORD_W-1:0] write_word;

    assign write = beat_valid & (beat_bank == BANK);

    always_comb begin
      read         = 1'b0;
      read_address = lane_address[0];
      for (int l = 0; l < LANES; l++) begin
        if (read_valid && read_bank == BANK && lane_ram[l] == SIDE) begin
          read         = 1'b1;
          read_address = lane_address[l];
        end
      end
    end

    // Even words of an even coefficient go to side 0.
    assign write_word = (beat_address[2] == SIDE) ? beat[WORD_W-1:0] : beat[2*WORD_W-1:WORD_W];

    sru_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (write | read),
      .we    (write),
      .addr  (write ? beat_address : read_address),
      .wdata ({{(RAM_W - WORD_W){1'b0}}, write_word}),
      .rdata (ram_rdata[r])
    );
  end

  // Read register beside the SRAMs
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid_d <= 1'b0;
    end else begin
      read_valid_d <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_d <= read_bank;
    lane_ram_d  <= lane_ram;
  end

  sru_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_valid_d),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int l = 0; l < LANES; l++) begin
      word[l*WORD_W +: WORD_W] <= ram_rdata[{read_bank_d, lane_ram_d[l]}][WORD_W-1:0];
    end
  end

  logic [4*(RAM_W - WORD_W)-1:0] spare_bits_unused;

  assign spare_bits_unused = {ram_rdata[3][RAM_W-1:WORD_W], ram_rdata[2][RAM_W-1:WORD_W],
                              ram_rdata[1][RAM_W-1:WORD_W], ram_rdata[0][RAM_W-1:WORD_W]};

  // Checks
  for (genvar r = 0; r < 4; r++) begin : g_check
    read_write_apart : assert property (@(posedge clk) disable iff (core_reset)
      !(g_ram[r].write && g_ram[r].read));
  end

  full_bank_not_filled : assert property (@(posedge clk) disable iff (core_reset)
    in_ready |-> !bank_full[fill_bank]);

endmodule
