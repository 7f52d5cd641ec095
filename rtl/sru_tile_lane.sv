// One coefficient lane of the tile. The select stage picks the factor for the
// slot (the Q residue, or the P residue in slot 7), the product stage
// multiplies it by the row constant as two 28 x 14 partial products, and the
// accumulator adds both every cycle, starting afresh at slot 0. The finished
// sum waits in a holding register until the reducer takes it with R.
module sru_tile_lane
  import sru_pkg::*;
(
  input  logic                              clk,
  input  logic [RES_W-1:0]                  q,
  input  logic [RES_W-1:0]                  p,
  input  logic                              take,
  input  logic                              last_slot,
  input  logic [RES_W-1:0]                  constant,
  input  logic                              first,
  input  logic                              done,
  output logic [2*RES_W+$clog2(SLOTS)-1:0]  sum
);

  localparam int SUM_W  = $bits(sum);
  localparam int HALF_W = RES_W / 2;
  localparam int PART_W = RES_W + HALF_W;

  logic [RES_W-1:0]  residue_hold;
  logic [RES_W-1:0]  factor;
  logic [PART_W-1:0] product_low;
  logic [PART_W-1:0] product_high;
  logic [SUM_W-1:0]  accumulator;

  // P residue hold
  always_ff @(posedge clk) begin
    if (take) begin
      residue_hold <= p;
    end
  end

  // Select stage. Slot 7 reads the hold's input, not its output, because
  // the last tile receives its own P residue in slot 7 itself.
  always_ff @(posedge clk) begin
    if (last_slot) begin
      factor <= take ? p : residue_hold;
    end else begin
      factor <= q;
    end
  end

  // Product stage
  always_ff @(posedge clk) begin
    product_low  <= PART_W'(factor) * PART_W'(constant[HALF_W-1:0]);
    product_high <= PART_W'(factor) * PART_W'(constant[RES_W-1:HALF_W]);
  end

  // Accumulate loop. Both partial products enter it unadded, so the loop
  // holds one row of full adders and a single carry-propagate adder.
  always_ff @(posedge clk) begin
    accumulator <= (first ? '0 : accumulator)
                 + SUM_W'(product_low)
                 + (SUM_W'(product_high) << HALF_W);
  end

  // Finished sum
  always_ff @(posedge clk) begin
    if (done) begin
      sum <= accumulator;
    end
  end

endmodule
