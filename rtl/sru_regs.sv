// Register file in the core clock domain. Each access from the handshake is
// checked against the error rules and carried out in one cycle, except COMMIT
// and FETCH, which run on the table port until tbl_done. The MOD, BARRETT and
// STAGE words have no reset. A word reads as zero until it is written after a
// core reset (or fetched, for STAGE), and the datapath only uses them once
// their written flags are set.
module sru_regs
  import sru_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_en,
  input  logic                         access,
  input  logic [11:0]                  access_address,
  input  logic                         access_write,
  input  logic [31:0]                  access_wdata,
  output logic                         access_error,
  output logic                         access_wait,
  output logic [31:0]                  access_rdata,
  output logic                         command_done,
  output logic                         cfg_enable,
  output logic [2:0]                   cfg_pset,
  output logic [TILES*RES_W-1:0]       cfg_modulus,
  output logic [TILES*BARRETT_W-1:0]   cfg_barrett,
  input  logic                         status_idle,
  output logic                         tbl_req,
  output logic                         tbl_write,
  output logic [5:0]                   tbl_row,
  output logic [ROW_W-1:0]             tbl_wdata,
  input  logic                         tbl_done,
  input  logic [ROW_W-1:0]             tbl_rdata
);

  localparam logic [23:0] UNIT_ID = 24'h535201;

  logic [1:0]  reset_tail;
  logic [4:0]  word;
  logic [2:0]  index;
  logic        mapped;
  logic        select_id;
  logic        select_ctrl;
  logic        select_status;
  logic        select_pset;
  logic        select_flags;
  logic        select_trow;
  logic        select_tcmd;
  logic        select_stage;
  logic        select_modulus;
  logic        select_barrett;
  logic        locked;
  logic        config_ready;
  logic        value_commit;
  logic        value_fetch;
  logic        write_ok;
  logic        fetch_load;
  logic        core_in_reset;
  logic        status_error;
  logic        pset_written;
  logic        trow_written;
  logic [5:0]  trow;
  logic [7:0]  modulus_written;
  logic [7:0]  barrett_written;
  logic [7:0]  stage_written;
  logic [7:0]  stage_loaded;
  logic [27:0] modulus [TILES];
  logic [31:0] barrett [TILES];
  logic [31:0] stage [8];
  logic [31:0] flags;

  // The core counts as in reset for two more cycles after core_reset falls,
  // which is four cycles after rst_n rises.
  always_ff @(posedge clk) begin
    reset_tail <= {reset_tail[0], core_reset};
  end

  assign core_in_reset = core_reset | reset_tail[0] | reset_tail[1];

  // address decode
  assign word           = access_address[6:2];
  assign index          = word[2:0];
  assign mapped         = (access_address[11:7] == 5'd0) & (access_address[1:0] == 2'd0) & (word != 5'd7);
  assign select_id      = word == 5'd0;
  assign select_ctrl    = word == 5'd1;
  assign select_status  = word == 5'd2;
  assign select_pset    = word == 5'd3;
  assign select_flags   = word == 5'd4;
  assign select_trow    = word == 5'd5;
  assign select_tcmd    = word == 5'd6;
  assign select_stage   = word[4:3] == 2'b01;
  assign select_modulus = word[4] & ~word[0];
  assign select_barrett = word[4] & word[0];

  // error rules
  assign locked       = cfg_enable | ~status_idle;
  assign config_ready = pset_written & (&modulus_written) & (&barrett_written);
  assign value_commit = access_wdata == 32'd1;
  assign value_fetch  = access_wdata == 32'd2;

  always_comb begin
    access_error = core_in_reset | ~mapped;
    if (access_write) begin
      if (select_id | select_flags) begin
        access_error = 1'b1;
      end
      if ((select_pset | select_trow | select_tcmd | select_stage | select_modulus | select_barrett) & locked) begin
        access_error = 1'b1;
      end
      if (select_tcmd & ~value_commit & ~value_fetch) begin
        access_error = 1'b1;
      end
      if (select_tcmd & value_commit & ~(&stage_written)) begin
        access_error = 1'b1;
      end
      if (select_tcmd & ~trow_written) begin
        access_error = 1'b1;
      end
      if (select_ctrl & access_wdata[0] & ~cfg_enable & ~config_ready) begin
        access_error = 1'b1;
      end
    end
  end

  assign write_ok    = access & access_write & ~access_error;
  assign access_wait = write_ok & select_tcmd;

  // control and status
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_enable   <= 1'b0;
      status_error <= 1'b0;
      cfg_pset     <= 3'd0;
      pset_written <= 1'b0;
      trow         <= 6'd0;
      trow_written <= 1'b0;
    end else begin
      if (write_ok & select_ctrl) begin
        cfg_enable <= access_wdata[0];
      end
      if (access & access_error & ~core_in_reset) begin
        status_error <= 1'b1;
      end else if (write_ok & select_status & access_wdata[8]) begin
        status_error <= 1'b0;
      end
      if (write_ok & select_pset) begin
        cfg_pset     <= access_wdata[2:0];
        pset_written <= 1'b1;
      end
      if (write_ok & select_trow) begin
        trow         <= access_wdata[5:0];
        trow_written <= 1'b1;
      end
    end
  end

  // table commands
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tbl_req <= 1'b0;
    end else begin
      tbl_req <= access_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (access_wait) begin
      tbl_write <= value_commit;
    end
  end

  assign command_done = tbl_done;
  assign fetch_load   = command_done & ~tbl_write;
  assign tbl_row      = trow;

  // modulus and Barrett banks
  for (genvar j = 0; j < TILES; j++) begin : g_modulus
    logic        modulus_enable;
    logic        barrett_enable;
    logic        modulus_clock;
    logic        barrett_clock;
    logic [27:0] modulus_value;
    logic [31:0] barrett_value;

    assign modulus_enable = write_ok & select_modulus & (word[3:1] == j);
    assign barrett_enable = write_ok & select_barrett & (word[3:1] == j);

    sru_clock_gate u_modulus_gate (
      .clk       (clk),
      .enable    (modulus_enable),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (modulus_clock)
    );

    sru_clock_gate u_barrett_gate (
      .clk       (clk),
      .enable    (barrett_enable),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (barrett_clock)
    );

    always_ff @(posedge modulus_clock) begin
      modulus_value <= access_wdata[27:0];
    end

    always_ff @(posedge barrett_clock) begin
      barrett_value <= access_wdata;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        modulus_written[j] <= 1'b0;
        barrett_written[j] <= 1'b0;
      end else begin
        if (modulus_enable) begin
          modulus_written[j] <= 1'b1;
        end
        if (barrett_enable) begin
          barrett_written[j] <= 1'b1;
        end
      end
    end

    assign modulus[j]                            = modulus_value;
    assign barrett[j]                            = barrett_value;
    assign cfg_modulus[RES_W*j +: RES_W]         = modulus_value;
    assign cfg_barrett[BARRETT_W*j +: BARRETT_W] = barrett_value;
  end

  // The staging words keep their value through a core reset, so tbl_wdata
  // holds while the table finishes a COMMIT that the reset cut.
  for (genvar k = 0; k < 8; k++) begin : g_stage
    logic        stage_write;
    logic        stage_clock;
    logic [31:0] stage_value;

    assign stage_write = write_ok & select_stage & (index == k);

    sru_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_write | fetch_load),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_value <= fetch_load ? tbl_rdata[32*k +: 32] : access_wdata;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        stage_written[k] <= 1'b0;
        stage_loaded[k]  <= 1'b0;
      end else begin
        if (stage_write) begin
          stage_written[k] <= 1'b1;
        end else if (command_done) begin
          stage_written[k] <= 1'b0;
        end
        if (stage_write | fetch_load) begin
          stage_loaded[k] <= 1'b1;
        end
      end
    end

    assign stage[k]              = stage_value;
    assign tbl_wdata[32*k +: 32] = stage_value;
  end

  // read data
  assign flags = {stage_written, barrett_written, modulus_written, 6'd0, trow_written, pset_written};

  always_comb begin
    access_rdata = 32'd0;
    if (select_id) begin
      access_rdata = {UNIT_ID, 8'(LANES)};
    end
    if (select_ctrl) begin
      access_rdata = {31'd0, cfg_enable};
    end
    if (select_status) begin
      access_rdata = {23'd0, status_error, 6'd0, status_idle, cfg_enable};
    end
    if (select_pset) begin
      access_rdata = {29'd0, cfg_pset};
    end
    if (select_flags) begin
      access_rdata = flags;
    end
    if (select_trow) begin
      access_rdata = {26'd0, trow};
    end
    if (select_stage & stage_loaded[index]) begin
      access_rdata = stage[index];
    end
    if (select_modulus & modulus_written[word[3:1]]) begin
      access_rdata = {4'd0, modulus[word[3:1]]};
    end
    if (select_barrett & barrett_written[word[3:1]]) begin
      access_rdata = barrett[word[3:1]];
    end
  end

endmodule
