// Sequencer: issues a group of LANES coefficients as eight slots, one a cycle,
// when the reading bank is full, the output ring has room and no modulus load
// is due. After every rising edge of cfg_enable it sends the three load cycles
// once no group is in flight, ahead of the next group. It also keeps the ring
// credits and computes STATUS.IDLE.
module sru_sequencer
  import sru_pkg::*;
(
  input  logic       clk,
  input  logic       core_reset,
  input  logic       cfg_enable,
  input  logic [1:0] bank_full,
  input  logic       buffer_empty,
  input  logic       word_read,

  output logic       read_valid,
  output logic       read_bank,
  output logic [2:0] read_slot,
  output logic [5:0] read_coefficient,
  output logic       release_bank,

  output logic       bcast_valid,
  output logic [2:0] bcast_slot,
  output logic [1:0] bcast_load,

  output logic       status_idle
);

  localparam int RING_WORDS  = 512;
  localparam int GROUP_WORDS = 4 * LANES;
  localparam int GROUP_W     = 6 - $clog2(LANES);

  // cycles from a read to the tile pins
  localparam int PIN_DELAY = 3;

  // Last result of a group reaches the ring: tile pins, result of the last
  // lane, top capture register, then the collector's four word writes.
  localparam int IDLE_GAP  = PIN_DELAY + RESULT_DELAY + (LANES - 1) * LANE_STRIDE + 1 + 4;
  localparam int LOAD_GAP  = RESULT_DELAY + SLOTS;
  localparam int QUIET_MAX = (IDLE_GAP > LOAD_GAP) ? IDLE_GAP : LOAD_GAP;
  localparam int QUIET_W   = $clog2(QUIET_MAX + 1);

  logic [GROUP_W-1:0] read_group;
  logic               slot_last;
  logic               group_last;
  logic               block_last;
  logic               bank_next;
  logic               issue;

  logic               enable_last;
  logic               enable_rise;
  logic               load_pending;
  logic               load_wanted;
  logic               load_start;
  logic [1:0]         load_step;
  logic               load_clear;
  logic [QUIET_W-1:0] quiet;
  logic [9:0]         credits;

  logic               stage_valid;
  logic [2:0]         stage_slot;
  logic [1:0]         stage_load;

  // Group issue
  assign slot_last    = read_valid & (read_slot == 3'd7);
  assign group_last   = &read_group;
  assign block_last   = slot_last & group_last;
  assign bank_next    = read_bank ^ block_last;
  assign release_bank = read_valid & (read_slot == 3'd6) & group_last;

  assign enable_rise = cfg_enable & ~enable_last;
  assign load_wanted = load_pending | enable_rise;
  assign load_clear  = (load_step == LOAD_NONE) | (load_step == LOAD_BARRETT_HI);

  assign issue = (~read_valid | slot_last)
               & bank_full[bank_next]
               & (credits >= 10'(GROUP_WORDS))
               & ~load_wanted
               & load_clear;

  // Quiet counts the cycles since the last slot 0, so a load can only start
  // when no group is left between its slot 0 and its results.
  assign load_start = load_wanted & (load_step == LOAD_NONE) & (quiet >= QUIET_W'(LOAD_GAP - 1));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      read_bank  <= 1'b0;
      read_group <= '0;
    end else begin
      read_valid <= issue | (read_valid & ~slot_last);
      read_bank  <= bank_next;
      read_group <= read_group + GROUP_W'(slot_last);
    end
  end

  assign read_coefficient = 6'(read_group * LANES);

  always_ff @(posedge clk) begin
    read_slot <= issue ? 3'd0 : read_slot + 3'd1;
  end

  // Modulus load after every enable
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable_last  <= 1'b0;
      load_pending <= 1'b0;
      load_step    <= LOAD_NONE;
      quiet        <= QUIET_W'(QUIET_MAX);
    end else begin
      enable_last  <= cfg_enable;
      load_pending <= load_wanted & ~load_start;
      if (load_step != LOAD_NONE) begin
        load_step <= load_step + 2'd1;
      end else if (load_start) begin
        load_step <= LOAD_MODULUS;
      end
      if (issue) begin
        quiet <= '0;
      end else if (quiet != QUIET_W'(QUIET_MAX)) begin
        quiet <= quiet + 1'b1;
      end
    end
  end

  // Ring credits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= 10'(RING_WORDS);
    end else begin
      credits <= credits - (issue ? 10'(GROUP_WORDS) : 10'd0) + 10'(word_read);
    end
  end

  // Delay to the read registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
      stage_load  <= LOAD_NONE;
      bcast_valid <= 1'b0;
      bcast_load  <= LOAD_NONE;
    end else begin
      stage_valid <= read_valid;
      stage_load  <= load_step;
      bcast_valid <= stage_valid;
      bcast_load  <= stage_load;
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= read_slot;
    bcast_slot <= stage_slot;
  end

  // Idle status
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= buffer_empty
                   & (quiet >= QUIET_W'(IDLE_GAP))
                   & ~load_wanted
                   & (load_step == LOAD_NONE)
                   & (stage_load == LOAD_NONE)
                   & (bcast_load == LOAD_NONE);
    end
  end

  // Checks
  credits_in_range : assert property (@(posedge clk) disable iff (core_reset)
    credits <= 10'(RING_WORDS));

  load_between_groups : assert property (@(posedge clk) disable iff (core_reset)
    (load_step != LOAD_NONE) |-> !read_valid);

endmodule
