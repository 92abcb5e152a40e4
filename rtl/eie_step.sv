// Step acceptance, directory lookup, array schedule and state beats.
module eie_step (
  input  logic         clk,
  input  logic         rst,

  // STEP LINK
  input  logic         step_valid,
  output logic         step_ready,
  input  logic [271:0] step_data,

  // STATE LINK
  output logic         state_valid,
  input  logic         state_ready,
  output logic [127:0] state_data,
  output logic         state_last,
  output logic         state_stale,

  // DIRECTORY LOOKUP
  output logic         lookup_valid,
  output logic [15:0]  lookup_pattern,
  input  logic         lookup_done,
  input  logic         lookup_hit,
  input  logic [4:0]   lookup_slot,

  // CACHE READS
  output logic [3:0]   read_valid,
  output logic [4:0]   read_slot,
  output logic [23:0]  read_word,
  input  logic [255:0] read_data,

  // REGISTER FILE
  output logic         source_write,
  output logic [255:0] source_data,
  output logic [4:0]   vector_index,
  input  logic [31:0]  vector_value,
  output logic         state_write,
  output logic [1:0]   state_write_beat,
  output logic [127:0] state_write_data,
  input  logic [511:0] state_all,

  // LANES
  output logic [3:0]   step_issue,
  output logic [127:0] step_a,
  output logic [31:0]  step_b,
  output logic [1:0]   step_slot,
  output logic         step_first,
  input  logic [3:0]   result_valid,
  input  logic [127:0] result_value,
  input  logic [3:0]   result_owner,
  input  logic [7:0]   result_slot,

  // STATUS
  output logic         step_lane_hold,
  output logic         step_busy,
  output logic         event_step,
  output logic         event_stale
);

  // Schedule, in cycles after the accepting edge.
  localparam logic [6:0] LOOKUP_CYCLE  = 7'd2;    // directory result, first cache read
  localparam logic [6:0] LAST_READ     = 7'd96;
  localparam logic [6:0] OPERAND_FIRST = 7'd5;    // first read data, first vector index
  localparam logic [6:0] OPERAND_LAST  = 7'd100;
  localparam logic [6:0] LAST_ISSUE    = 7'd101;
  localparam logic [6:0] RESULT_FIRST  = 7'd102;
  localparam logic [6:0] RESULT_LAST   = 7'd105;
  localparam logic [6:0] COUNT_END     = 7'd106;

  logic       busy;
  logic [6:0] count;
  logic       hit;
  logic       stale;
  logic [4:0] slot;
  logic       accept;
  logic       lookup_cycle;
  logic       lookup_miss;

  assign step_ready = !rst & !busy;
  assign accept = step_valid & step_ready;
  assign lookup_cycle = busy & (count == LOOKUP_CYCLE);
  assign lookup_miss = lookup_cycle & !lookup_hit;
  assign step_busy = busy;

  // ACCEPTANCE AND LOOKUP
  always_ff @(posedge clk) begin
    if (accept) begin
      lookup_pattern <= step_data[15:0];
    end
    if (lookup_cycle) begin
      slot <= lookup_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      event_step <= 1'b0;
      event_stale <= 1'b0;
      count <= '0;
      hit <= 1'b0;
      stale <= 1'b0;
      step_lane_hold <= 1'b0;
    end else begin
      lookup_valid <= accept;
      event_step <= accept;
      event_stale <= lookup_miss;

      if (accept) begin
        count <= 7'd1;
      end else if (busy && count != COUNT_END) begin
        count <= count + 7'd1;
      end

      if (accept) begin
        hit <= 1'b0;
        stale <= 1'b0;
      end else if (lookup_cycle) begin
        hit <= lookup_hit;
        stale <= !lookup_hit;
      end

      // A stale step issues nothing, so it gives the lanes back to the recompute
      // as soon as the lookup has missed.
      if (accept) begin
        step_lane_hold <= 1'b1;
      end else if (lookup_miss || (busy && count == LAST_ISSUE)) begin
        step_lane_hold <= 1'b0;
      end
    end
  end

  assign source_write = accept;
  assign source_data = step_data[271:16];

  // CACHE READS
  // Word w of the lane's 48 is read in cycle 2 + 2w. The first read leaves with
  // the directory's own result register, before the local copy exists.
  logic read_cycle;
  logic [5:0] word;

  assign read_cycle = busy & hit & !count[0] & (count > LOOKUP_CYCLE) & (count <= LAST_READ);
  assign word = count[6:1] - 6'd1;
  assign read_valid = {4{(lookup_cycle & lookup_hit) | read_cycle}};
  assign read_slot = lookup_cycle ? lookup_slot : slot;
  assign read_word = {4{word}};

  // OPERANDS
  // A word holds two rows of one column. The low value is issued first and the
  // high value is kept for the next cycle, so step_a leaves straight from a flop.
  logic operand_window;
  logic [127:0] operand_high;

  assign operand_window = hit & (count >= OPERAND_FIRST) & (count <= OPERAND_LAST);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (operand_window && count[0]) begin
        step_a[lane * 32 +: 32] <= read_data[lane * 64 +: 32];
        operand_high[lane * 32 +: 32] <= read_data[lane * 64 + 32 +: 32];
      end else if (operand_window) begin
        step_a[lane * 32 +: 32] <= operand_high[lane * 32 +: 32];
      end
    end
  end

  // VECTOR BROADCAST
  // Element k is requested in cycles 5 + 4k to 8 + 4k and arrives registered in
  // the four issue cycles of column k.
  assign vector_index = 5'((count - OPERAND_FIRST) >> 2);
  assign step_b = vector_value;

  // ISSUE
  logic issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= 1'b0;
      step_first <= 1'b0;
    end else begin
      issue <= operand_window;
      step_first <= operand_window & (count < OPERAND_FIRST + 7'd4);
    end
    step_slot <= count[1:0] + 2'd3;
  end

  assign step_issue = {4{issue}};

  // RESULTS
  // Row slot s of every lane completes in cycle 102 + s and is written back at
  // once, after the last read of the old states.
  logic result_cycle;

  assign result_cycle = busy & hit & (count >= RESULT_FIRST) & (count <= RESULT_LAST);
  assign state_write = result_cycle;
  assign state_write_beat = count[1:0] + 2'd2;
  assign state_write_data = result_value;

  // STATE BEATS
  // A beat is loaded from the lanes in the cycle its row slot completes, or from
  // the register file once it has been written there (stalled or stale beats).
  logic [2:0] written;
  logic [2:0] loaded;
  logic       beat_taken;
  logic       beat_from_file;
  logic       beat_from_lanes;
  logic       beat_load;
  logic       out_valid;

  assign state_valid = !rst & out_valid;
  assign beat_taken = state_valid & state_ready;
  assign beat_from_file = loaded < written;
  assign beat_from_lanes = result_cycle & (loaded == written);
  assign beat_load = busy & (!out_valid | state_ready) & (loaded != 3'd4) & (beat_from_file | beat_from_lanes);
  assign state_stale = stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      written <= '0;
      loaded <= '0;
      out_valid <= 1'b0;
      state_last <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (beat_taken && state_last) begin
        busy <= 1'b0;
      end

      if (accept) begin
        written <= '0;
      end else if (lookup_miss) begin
        written <= 3'd4;
      end else if (result_cycle) begin
        written <= written + 3'd1;
      end

      if (accept) begin
        loaded <= '0;
      end else if (beat_load) begin
        loaded <= loaded + 3'd1;
      end

      if (beat_load) begin
        out_valid <= 1'b1;
        state_last <= loaded == 3'd3;
      end else if (beat_taken) begin
        out_valid <= 1'b0;
        state_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load && beat_from_file) begin
      state_data <= state_all[loaded[1:0] * 128 +: 128];
    end else if (beat_load) begin
      state_data <= result_value;
    end
  end

  // CHECKS
  lookup_in_cycle_two: assert property (@(posedge clk) disable iff (rst) !lookup_cycle || lookup_done);

  for (genvar lane = 0; lane < 4; lane++) begin : g_result_check
    step_result_in_place: assert property (@(posedge clk) disable iff (rst)
      !result_cycle || (result_valid[lane] && !result_owner[lane] && result_slot[lane * 2 +: 2] == state_write_beat));
  end

endmodule
