// Recompute sequencer: fill intake, recompute control, lane issue and refill writes.
module eie_sequencer
  import eie_recompute_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // FILL LINK
  input  logic         fill_valid,
  input  logic [63:0]  fill_data,
  input  logic         fill_last,
  input  logic         fill_ready,

  // DIRECTORY
  input  logic         refill_pending,
  input  logic [15:0]  refill_pattern,
  input  logic [4:0]   refill_slot,
  input  logic         refill_requested,
  output logic         refill_done,
  output logic [1:0]   refill_outcome,

  // LANES
  input  logic         step_lane_hold,
  output logic [3:0]   seq_issue,
  output logic [127:0] seq_a,
  output logic [127:0] seq_b,
  output logic [7:0]   seq_slot,
  output logic [3:0]   seq_external,
  output logic [127:0] seq_addend,
  output logic [63:0]  seq_tag,
  input  logic [3:0]   result_valid,
  input  logic [127:0] result_value,
  input  logic [3:0]   result_owner,
  input  logic [7:0]   result_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  result_tag,         // results are matched by their fixed latency
  /* verilator lint_on UNUSEDSIGNAL */

  // CACHE REFILL WRITES
  output logic [3:0]   write_valid,
  output logic [4:0]   write_slot,
  output logic [23:0]  write_word,
  output logic [255:0] write_data,
  input  logic [3:0]   write_ready,

  // STATUS
  output logic         busy,
  output logic [2:0]   last_scale,
  output logic         event_fill_discard,
  output logic         event_reject,

  // SCRATCH
  output logic [5:0]   scratch_enable,
  output logic [5:0]   scratch_write,
  output logic [47:0]  scratch_address,
  output logic [383:0] scratch_wdata,
  input  logic [383:0] scratch_rdata
);

  localparam logic [1:0] OUTCOME_COMPLETE = 2'd0;
  localparam logic [1:0] OUTCOME_REJECTED = 2'd1;
  localparam logic [1:0] OUTCOME_ABORTED = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    COMPUTE
  } state_t;

  state_t state;

  logic        fill_active;
  logic        keep;
  logic        complete;
  logic        rejected;
  logic        aborted;
  logic        discarded;
  logic [2:0]  scale;
  logic        raw_write;
  logic [2:0]  raw_macro;
  logic [7:0]  raw_address;
  logic [63:0] raw_data;

  logic        start;
  logic        block;
  logic        issue;
  operation_t  operation;
  logic        fetch;
  logic [2:0]  fetch_macro;
  logic [7:0]  fetch_address;
  logic        fetch_scale;
  logic        fetch_half;
  logic [2:0]  reserve;
  logic        schedule_done;

  logic        queue_full;
  logic [3:0]  result_lanes;
  logic [1:0]  result_lane_slot;
  logic        divisor_ready;
  logic        reciprocal_ready;
  logic        reciprocal_index;
  logic        final_valid;
  logic        final_odd;
  logic [5:0]  final_word;
  logic [127:0] final_values;
  logic        datapath_busy;
  logic [1:0]  final_queued;
  logic        writer_empty;
  logic        finish;

  // CLOCK GATE
  // Everything below the control registers sleeps between refills. The fill link wakes it, since
  // a header has to be checked even when no refill is pending.
  logic gated_clk;

  eie_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (fill_valid | fill_active | (state != IDLE)),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (gated_clk)
  );

  // STEP WINDOW
  // The step issues in cycles 6 to 101 after its acceptance and raises the hold in cycle 1. An
  // operation accepted in cycle t issues in t + 4, so acceptance stops from cycle 2 and resumes in
  // cycle 98 without waiting for the hold to fall. A stale step drops the hold at once and frees
  // the lanes a cycle later. The block is registered from the next window count to keep the stall
  // logic short.
  logic       hold_seen;
  logic [6:0] window;
  logic [6:0] next_window;

  always_comb begin
    if (step_lane_hold && !hold_seen) begin
      next_window = 7'd96;
    end else if (window != 7'd0) begin
      next_window = window - 7'd1;
    end else begin
      next_window = window;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_seen <= 1'b0;
      window <= '0;
      block <= 1'b0;
    end else begin
      hold_seen <= step_lane_hold;
      window <= next_window;
      block <= step_lane_hold && (!hold_seen || next_window != 7'd0);
    end
  end

  // CONTROL
  assign start = (state == RECEIVE) && complete;
  assign finish = (state == COMPUTE) && schedule_done && !datapath_busy && writer_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      refill_done <= 1'b0;
      refill_outcome <= OUTCOME_COMPLETE;
      event_fill_discard <= 1'b0;
      event_reject <= 1'b0;
      last_scale <= '0;
    end else begin
      refill_done <= 1'b0;
      event_fill_discard <= discarded;
      event_reject <= 1'b0;
      case (state)
        IDLE: begin
          if (keep) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (complete) begin
            state <= COMPUTE;
          end else if (rejected || aborted) begin
            state <= IDLE;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
      if (finish) begin
        refill_done <= 1'b1;
        refill_outcome <= OUTCOME_COMPLETE;
      end else if (rejected) begin
        refill_done <= 1'b1;
        refill_outcome <= OUTCOME_REJECTED;
        event_reject <= 1'b1;
      end else if (aborted) begin
        refill_done <= 1'b1;
        refill_outcome <= OUTCOME_ABORTED;
      end
      if (complete || rejected) begin
        last_scale <= scale;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      write_slot <= refill_slot;
    end
  end

  // BUSY
  // The directory takes an outcome at the edge after refill_done, so the refill's entry stays
  // REFILL while refill_done is high, and while aborted is high before it. The recompute counts
  // as busy until the entry has left REFILL, which keeps a later fill with the same header from
  // matching it (interface document, section Fill link).
  assign busy = (state != IDLE) | refill_done | aborted;
  assign seq_tag = '0;

  // UNITS
  eie_fill u_fill (
    .clk              (gated_clk),
    .rst              (rst),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .fill_last        (fill_last),
    .refill_pending   (refill_pending),
    .refill_pattern   (refill_pattern),
    .refill_requested (refill_requested),
    .waiting          (!busy),
    .active           (fill_active),
    .keep             (keep),
    .raw_write        (raw_write),
    .raw_macro        (raw_macro),
    .raw_address      (raw_address),
    .raw_data         (raw_data),
    .complete         (complete),
    .rejected         (rejected),
    .aborted          (aborted),
    .discarded        (discarded),
    .scale            (scale)
  );

  eie_schedule u_schedule (
    .clk              (gated_clk),
    .rst              (rst),
    .start            (start),
    .scale            (scale),
    .block            (block),
    .queue_full       (queue_full),
    .divisor_ready    (divisor_ready),
    .reciprocal_ready (reciprocal_ready),
    .reciprocal_index (reciprocal_index),
    .final_arrived    (final_valid && !final_odd),
    .final_queued     (final_queued),
    .issue            (issue),
    .operation        (operation),
    .fetch            (fetch),
    .fetch_macro      (fetch_macro),
    .fetch_address    (fetch_address),
    .fetch_scale      (fetch_scale),
    .fetch_half       (fetch_half),
    .reserve          (reserve),
    .done             (schedule_done)
  );

  eie_operand u_operand (
    .clk              (gated_clk),
    .rst              (rst),
    .start            (start),
    .scale            (scale),
    .issue            (issue),
    .operation        (operation),
    .fetch            (fetch),
    .fetch_macro      (fetch_macro),
    .fetch_address    (fetch_address),
    .fetch_scale      (fetch_scale),
    .fetch_half       (fetch_half),
    .reserve          (reserve),
    .raw_write        (raw_write),
    .raw_macro        (raw_macro),
    .raw_address      (raw_address),
    .raw_data         (raw_data),
    .scratch_enable   (scratch_enable),
    .scratch_write    (scratch_write),
    .scratch_address  (scratch_address),
    .scratch_wdata    (scratch_wdata),
    .scratch_rdata    (scratch_rdata),
    .seq_issue        (seq_issue),
    .seq_a            (seq_a),
    .seq_b            (seq_b),
    .seq_slot         (seq_slot),
    .seq_external     (seq_external),
    .seq_addend       (seq_addend),
    .result_value     (result_value),
    .queue_full       (queue_full),
    .result_lanes     (result_lanes),
    .result_slot      (result_lane_slot),
    .divisor_ready    (divisor_ready),
    .reciprocal_ready (reciprocal_ready),
    .reciprocal_index (reciprocal_index),
    .final_valid      (final_valid),
    .final_odd        (final_odd),
    .final_word       (final_word),
    .final_values     (final_values),
    .busy             (datapath_busy)
  );

  eie_refill_writer u_writer (
    .clk          (gated_clk),
    .rst          (rst),
    .final_valid  (final_valid),
    .final_odd    (final_odd),
    .final_word   (final_word),
    .final_values (final_values),
    .write_valid  (write_valid),
    .write_word   (write_word),
    .write_data   (write_data),
    .write_ready  (write_ready),
    .queued       (final_queued),
    .empty        (writer_empty)
  );

  // CHECKS
  // Every issued lane must return its result after exactly four cycles, as a sequencer result.
  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    result_latency: assert property (@(posedge clk) disable iff (rst)
      !result_lanes[lane] || (result_valid[lane] && result_owner[lane] &&
                              result_slot[lane * 2 +: 2] == result_lane_slot));
  end

endmodule
