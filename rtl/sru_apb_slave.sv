// APB side of the register access handshake. An access is taken at the end of
// its setup cycle, where its address, direction and write data are held and
// request rises. When the core answers by raising acknowledge, the held
// response is returned with PREADY for one cycle and request falls. A new
// access starts only once acknowledge has fallen again.
module sru_apb_slave (
  input  logic        apb_pclk,
  input  logic        apb_reset,
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic acknowledge_seen;
  logic start;
  logic finish;
  logic request_clock;
  logic response_clock;

  // acknowledge from the core
  sru_sync u_acknowledge_sync (
    .clk   (apb_pclk),
    .reset (apb_reset),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign start  = apb_psel & ~request & ~acknowledge_seen;
  assign finish = request & acknowledge_seen & apb_penable;

  // request
  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  sru_clock_gate u_request_gate (
    .clk       (apb_pclk),
    .enable    (start),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_address <= apb_paddr;
    request_write   <= apb_pwrite;
    request_wdata   <= apb_pwdata;
  end

  // response
  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= finish;
      apb_pslverr <= finish & response_error;
    end
  end

  sru_clock_gate u_response_gate (
    .clk       (apb_pclk),
    .enable    (finish),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    apb_prdata <= response_rdata;
  end

endmodule
