// Core side of the register access handshake. It is reset with the APB reset,
// not the core reset, so it keeps answering while the core is in reset. A
// request is captured in the cycle it is seen, carried out by the register
// file in the next cycle, and answered by raising acknowledge with the read
// data and error held beside it. A table command is answered when the table
// finishes it, or with an error if the table has not answered within four
// cycles of tbl_req, which happens only when a core reset cut the command.
module sru_apb_bridge (
  input  logic        clk,
  input  logic        apb_reset_core,
  input  logic        scan_en,
  input  logic        request,
  input  logic [11:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        access,
  output logic [11:0] access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_error,
  input  logic        access_wait,
  input  logic [31:0] access_rdata,
  input  logic        command_done
);

  logic       request_seen;
  logic       capture;
  logic       waiting;
  logic [2:0] wait_count;
  logic       timeout;
  logic       answer;
  logic       capture_clock;
  logic       response_clock;

  // request from the APB side
  sru_sync u_request_sync (
    .clk   (clk),
    .reset (apb_reset_core),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen & ~acknowledge & ~access & ~waiting;
  assign timeout = wait_count == 3'd4;
  assign answer  = (access & ~access_wait) | (waiting & (command_done | timeout));

  // access sequence
  always_ff @(posedge clk) begin
    if (apb_reset_core) begin
      access      <= 1'b0;
      waiting     <= 1'b0;
      wait_count  <= 3'd0;
      acknowledge <= 1'b0;
    end else begin
      access      <= capture;
      waiting     <= (access & access_wait) | (waiting & ~answer);
      wait_count  <= (waiting & ~answer) ? wait_count + 3'd1 : 3'd0;
      acknowledge <= answer | (acknowledge & request_seen);
    end
  end

  // captured request
  sru_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    access_address <= request_address;
    access_write   <= request_write;
    access_wdata   <= request_wdata;
  end

  // held response
  sru_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (answer),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_rdata <= access_rdata;
    response_error <= access ? access_error : ~command_done;
  end

endmodule
