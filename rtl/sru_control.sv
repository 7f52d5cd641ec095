// APB slave, register access handshake and register file
module sru_control
  import sru_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         apb_reset_core,
  input  logic                         apb_pclk,
  input  logic                         apb_reset,
  input  logic                         scan_en,
  input  logic [11:0]                  apb_paddr,
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,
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

  // APB side to core side
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;

  // core side to APB side
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  // handshake to register file
  logic        access;
  logic [11:0] access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_error;
  logic        access_wait;
  logic [31:0] access_rdata;
  logic        command_done;

  sru_apb_slave u_apb (
    .apb_pclk        (apb_pclk),
    .apb_reset       (apb_reset),
    .scan_en         (scan_en),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  sru_apb_bridge u_bridge (
    .clk             (clk),
    .apb_reset_core  (apb_reset_core),
    .scan_en         (scan_en),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .access          (access),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_error    (access_error),
    .access_wait     (access_wait),
    .access_rdata    (access_rdata),
    .command_done    (command_done)
  );

  sru_regs u_regs (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .access         (access),
    .access_address (access_address),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_error   (access_error),
    .access_wait    (access_wait),
    .access_rdata   (access_rdata),
    .command_done   (command_done),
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

endmodule
