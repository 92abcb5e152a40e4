// Multiply-add lane shared by the step and the recompute sequencer.
module eie_lane #(
  // The index only names the instance, and every lane is built the same.
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // STEP ISSUE
  input  logic        step_issue,
  input  logic [31:0] step_a,
  input  logic [31:0] step_b,
  input  logic [1:0]  step_slot,
  input  logic        step_first,

  // SEQUENCER ISSUE
  input  logic        seq_issue,
  input  logic [31:0] seq_a,
  input  logic [31:0] seq_b,
  input  logic [1:0]  seq_slot,
  input  logic        seq_external,
  input  logic [31:0] seq_addend,
  input  logic [15:0] seq_tag,

  // RESULT
  output logic        result_valid,
  output logic [31:0] result_value,
  output logic        result_owner,                 // 0 step, 1 sequencer
  output logic [1:0]  result_slot,
  output logic [15:0] result_tag
);

  // PIPELINE TAGS
  // Entry i travels with FMA stage i + 1, and the result register follows entry 2.
  logic [2:0]  pipe_valid;
  logic [2:0]  pipe_owner;
  logic [1:0]  pipe_slot [3];
  logic [15:0] pipe_tag [3];
  logic        issue;
  logic        busy;

  assign issue = step_issue | seq_issue;
  assign busy = issue | (|pipe_valid) | result_valid;

  // CLOCK GATE
  logic lane_clk;

  eie_clock_gate gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (lane_clk)
  );

  // ACCUMULATOR CONTEXT
  // Every sequencer result is kept per row slot, so a step can take the lane
  // in any cycle and the recompute resumes from here afterwards.
  logic [31:0] saved_sum [4];

  always_ff @(posedge lane_clk) begin
    if (result_valid & result_owner) begin
      saved_sum[result_slot] <= result_value;
    end
  end

  // ADDEND SELECT
  // The sequencer takes a result arriving in its issue cycle directly, because
  // the saved sum only holds it from the next cycle on.
  logic        bypass;
  logic [31:0] addend;

  assign bypass = result_valid & result_owner & (result_slot == seq_slot);

  always_comb begin
    if (step_issue) begin
      addend = step_first ? 32'd0 : result_value;
    end else if (seq_external) begin
      addend = seq_addend;
    end else if (bypass) begin
      addend = result_value;
    end else begin
      addend = saved_sum[seq_slot];
    end
  end

  // MULTIPLY-ADD
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  assign operand_a = step_issue ? step_a : seq_a;
  assign operand_b = step_issue ? step_b : seq_b;

  eie_fma fma (
    .clk    (lane_clk),
    .a      (operand_a),
    .b      (operand_b),
    .c      (addend),
    .result (result_value)
  );

  // RESULT TAGS
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      pipe_valid <= 3'd0;
      result_valid <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], issue};
      result_valid <= pipe_valid[2];
    end
  end

  always_ff @(posedge lane_clk) begin
    pipe_owner <= {pipe_owner[1:0], !step_issue};
    pipe_slot[0] <= step_issue ? step_slot : seq_slot;
    pipe_tag[0] <= seq_tag;
    for (int stage = 1; stage < 3; stage++) begin
      pipe_slot[stage] <= pipe_slot[stage - 1];
      pipe_tag[stage] <= pipe_tag[stage - 1];
    end
    result_owner <= pipe_owner[2];
    result_slot <= pipe_slot[2];
    result_tag <= pipe_tag[2];
  end

  // ISSUE RULES
  logic sequencer_in_flight;

  always_comb begin
    sequencer_in_flight = 1'b0;
    for (int stage = 0; stage < 3; stage++) begin
      if (pipe_valid[stage] & pipe_owner[stage] & (pipe_slot[stage] == seq_slot)) begin
        sequencer_in_flight = 1'b1;
      end
    end
  end

  step_and_sequencer_issue: assert property (@(posedge clk) disable iff (rst)
    !(step_issue & seq_issue));

  step_sum_in_place: assert property (@(posedge clk) disable iff (rst)
    !(step_issue & !step_first) || (result_valid & !result_owner & (result_slot == step_slot)));

  sequencer_sum_ready: assert property (@(posedge clk) disable iff (rst)
    !(seq_issue & !seq_external) || !sequencer_in_flight);

endmodule
