package sru_pkg;

  // lanes per tile and in the fraction unit, 1 or 2
  parameter int LANES = 2;

  localparam int TILES       = 8;
  localparam int SLOTS       = 8;
  localparam int RES_W       = 28;
  localparam int FRAC_W      = 32;
  localparam int ROUND_W     = 31;
  localparam int BARRETT_W   = 32;
  localparam int ROW_W       = 256;
  localparam int LANE_STRIDE = SLOTS / LANES;

  // broadcast schedule, in cycles after slot 0 of a group is at the tile pins
  localparam int ROUND_DELAY  = 14;
  localparam int RESULT_DELAY = 22;

  // top scan chains: clk chains first, then one apb_pclk chain
  localparam int CLK_CHAINS  = 8;
  localparam int SCAN_CHAINS = CLK_CHAINS + 1;

  // bc_load codes
  localparam logic [1:0] LOAD_NONE       = 2'd0;
  localparam logic [1:0] LOAD_MODULUS    = 2'd1;
  localparam logic [1:0] LOAD_BARRETT_LO = 2'd2;
  localparam logic [1:0] LOAD_BARRETT_HI = 2'd3;

endpackage
