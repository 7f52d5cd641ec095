// Constant table: one 64x256 SRAM, read one row a slot while groups issue
// (row = 8 * set + slot). Register access from the control goes through the
// same port and the same read register. It is only asked for while the unit
// is disabled and idle, so it never meets a slot read.
module sru_const_table
  import sru_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             access_reset,
  input  logic             scan_en,

  input  logic             read_valid,
  input  logic [2:0]       read_slot,
  input  logic [2:0]       cfg_pset,
  output logic [ROW_W-1:0] row,

  input  logic             tbl_req,
  input  logic             tbl_write,
  input  logic [5:0]       tbl_row,
  input  logic [ROW_W-1:0] tbl_wdata,
  output logic             tbl_done,
  output logic [ROW_W-1:0] tbl_rdata
);

  logic       access_valid;
  logic       access_write;
  logic [5:0] access_row;
  logic       access_d;
  logic       ram_read;
  logic       ram_read_d;
  logic       row_clk;
  logic [ROW_W-1:0] ram_rdata;

  // Register access. Its pipeline is on the handshake's reset, not the core
  // reset, so that a command already started still answers and its response
  // agrees with its effect.
  always_ff @(posedge clk) begin
    if (access_reset) begin
      access_valid <= 1'b0;
      access_d     <= 1'b0;
      tbl_done     <= 1'b0;
    end else begin
      access_valid <= tbl_req;
      access_d     <= access_valid;
      tbl_done     <= access_d;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= tbl_write;
    access_row   <= tbl_row;
  end

  // SRAM port
  assign ram_read = read_valid | (access_valid & ~access_write);

  sru_sram_64x256 u_ram (
    .clk   (clk),
    .ce    (read_valid | access_valid),
    .we    (access_valid & access_write),
    .addr  (access_valid ? access_row : {cfg_pset, read_slot}),
    .wdata (tbl_wdata),
    .rdata (ram_rdata)
  );

  // Read register beside the SRAM
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ram_read_d <= 1'b0;
    end else begin
      ram_read_d <= ram_read;
    end
  end

  sru_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (ram_read_d),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= ram_rdata;
  end

  assign tbl_rdata = row;

  // Checks
  access_apart : assert property (@(posedge clk) disable iff (core_reset)
    !(read_valid && access_valid));

endmodule
