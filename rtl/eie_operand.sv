// Recompute datapath from scratch reads to lane operands, and from lane results to scratch writes.
module eie_operand
  import eie_recompute_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [2:0]   scale,

  input  logic         issue,
  input  operation_t   operation,
  input  logic         fetch,
  input  logic [2:0]   fetch_macro,
  input  logic [7:0]   fetch_address,
  input  logic         fetch_scale,
  input  logic         fetch_half,
  input  logic [2:0]   reserve,

  input  logic         raw_write,
  input  logic [2:0]   raw_macro,
  input  logic [7:0]   raw_address,
  input  logic [63:0]  raw_data,

  output logic [5:0]   scratch_enable,
  output logic [5:0]   scratch_write,
  output logic [47:0]  scratch_address,
  output logic [383:0] scratch_wdata,
  input  logic [383:0] scratch_rdata,

  output logic [3:0]   seq_issue,
  output logic [127:0] seq_a,
  output logic [127:0] seq_b,
  output logic [7:0]   seq_slot,
  output logic [3:0]   seq_external,
  output logic [127:0] seq_addend,
  input  logic [127:0] result_value,

  output logic         queue_full,
  output logic [3:0]   result_lanes,       // lanes whose results arrive this cycle
  output logic [1:0]   result_slot,
  output logic         divisor_ready,
  output logic         reciprocal_ready,
  output logic         reciprocal_index,
  output logic         final_valid,
  output logic         final_odd,
  output logic [5:0]   final_word,
  output logic [127:0] final_values,
  output logic         busy
);

  localparam int STAGES = 8;

  // OPERATION PIPELINE
  // Stage 1 presents the reads, stage 3 sees the read data, stage 4 is the issue and stage 8
  // sees the results.
  operation_t        stage [1:STAGES];
  logic [STAGES:1]   stage_valid;
  logic [3:1]        fetch_valid;
  logic              fetch_scale_stage [1:3];
  logic              fetch_half_stage [1:3];
  logic [2:0]        fetch_macro_stage [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      fetch_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue};
      fetch_valid <= {fetch_valid[2:1], fetch};
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= operation;
    for (int index = 2; index <= STAGES; index++) begin
      stage[index] <= stage[index - 1];
    end
    fetch_scale_stage[1] <= fetch_scale;
    fetch_half_stage[1] <= fetch_half;
    fetch_macro_stage[1] <= fetch_macro;
    for (int index = 2; index <= 3; index++) begin
      fetch_scale_stage[index] <= fetch_scale_stage[index - 1];
      fetch_half_stage[index] <= fetch_half_stage[index - 1];
      fetch_macro_stage[index] <= fetch_macro_stage[index - 1];
    end
  end

  assign busy = (|stage_valid) | (|fetch_valid);

  // READ DATA
  logic [63:0] read_word [6];

  always_comb begin
    for (int macro = 0; macro < 6; macro++) begin
      read_word[macro] = scratch_rdata[macro * 64 +: 64];
    end
  end

  function automatic logic [31:0] negated(input logic [31:0] value);
    return {!value[31], value[30:0]};
  endfunction

  function automatic logic [31:0] constant_value(input constant_t select);
    case (select)
      K_C2:        return C2;
      K_C3:        return C3;
      K_C4:        return C4;
      K_C5:        return C5;
      K_C6:        return C6;
      K_MINUS_ONE: return MINUS_ONE;
      K_ONE:       return ONE;
      default:     return TWO;
    endcase
  endfunction

  // Each stage uses only its own fields of the operation.
  /* verilator lint_off UNUSEDSIGNAL */
  operation_t  read_stage;
  operation_t  result_stage;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] aligned0 [4];
  logic [31:0] aligned1 [4];
  logic [31:0] raw [4];
  logic [63:0] fetched;

  assign read_stage = stage[3];
  assign fetched = read_word[fetch_macro_stage[3]];

  // Lane l owns row 4m+l of a quad: bank macro 2b + l/2, half l%2. A fill row of lane l is in
  // macro 2b + l%2 instead, with the column parity choosing the half.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [63:0] word0;
      logic [63:0] word1;
      logic [63:0] word_raw;
      word0 = read_word[{read_stage.bank0, lane[1]}];
      word1 = read_word[{read_stage.bank1, lane[1]}];
      word_raw = read_word[{lane[1] ? read_stage.bank1 : read_stage.bank0, lane[0]}];
      aligned0[lane] = lane[0] ? word0[63:32] : word0[31:0];
      aligned1[lane] = lane[0] ? word1[63:32] : word1[31:0];
      raw[lane] = read_stage.raw_half ? word_raw[63:32] : word_raw[31:0];
    end
  end

  // HELD OPERANDS
  logic [31:0] multiplier [4][4];
  logic [63:0] broadcast;
  logic [63:0] broadcast_next;
  logic [31:0] scale_source;
  logic [31:0] pivot_row [4];
  logic [1:0]  pivot_write;
  logic [1:0]  pivot_read;
  logic [1:0]  pivot_retire;
  logic [31:0] divisor;
  logic [31:0] estimate;
  logic [31:0] error;
  logic [31:0] reciprocal [2];
  logic [31:0] seed;
  logic [31:0] shift;

  assign shift = {1'b0, 8'd127 - {5'd0, scale}, 23'd0};

  eie_seed u_seed (
    .divisor  (divisor),
    .estimate (seed)
  );

  // SHARED OPERANDS
  logic [31:0] shared_b;
  logic [31:0] special_a;
  logic [31:0] special_b;
  logic [31:0] special_addend;

  always_comb begin
    case (read_stage.b_select)
      B_CONSTANT: shared_b = constant_value(read_stage.constant_select);
      B_NEXT:     shared_b = broadcast_next[31:0];
      B_LOW:      shared_b = broadcast[31:0];
      B_HIGH:     shared_b = broadcast[63:32];
      B_SHIFT:    shared_b = shift;
      default:    shared_b = pivot_row[pivot_read];
    endcase
  end

  always_comb begin
    case (read_stage.special_kind)
      SPECIAL_SCALE: begin
        special_a = scale_source;
        special_b = reciprocal[read_stage.reciprocal_index];
        special_addend = '0;
      end
      SPECIAL_ERROR: begin
        special_a = negated(divisor);
        special_b = estimate;
        special_addend = ONE;
      end
      default: begin
        special_a = estimate;
        special_b = error;
        special_addend = estimate;
      end
    endcase
  end

  // LANE OPERANDS
  logic [31:0] next_a [4];
  logic [31:0] next_b [4];
  logic [31:0] next_addend [4];
  logic [3:0]  next_issue;
  logic [3:0]  next_external;
  logic [3:0]  issue_mask;

  assign issue_mask = read_stage.issue;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic special;
      special = read_stage.special && (read_stage.special_lane == 2'(lane));
      next_issue[lane] = issue_mask[lane] | special;
      next_external[lane] = special || (read_stage.addend_select != D_ACCUMULATE);

      case (read_stage.a_select)
        A_ALIGNED:         next_a[lane] = aligned0[lane];
        A_RAW:             next_a[lane] = raw[lane];
        A_MULTIPLIER_LOAD: next_a[lane] = negated(aligned1[lane]);
        default:           next_a[lane] = negated(multiplier[lane][read_stage.slot]);
      endcase

      case (read_stage.addend_select)
        D_ALIGNED:  next_addend[lane] = aligned0[lane];
        D_SECOND:   next_addend[lane] = aligned1[lane];
        D_DIAGONAL: begin
          if (read_stage.diagonal && read_stage.diagonal_lane == 2'(lane)) begin
            next_addend[lane] = read_stage.diagonal_odd ? C1 : C0;
          end else begin
            next_addend[lane] = '0;
          end
        end
        default:    next_addend[lane] = '0;
      endcase

      next_b[lane] = shared_b;
      if (special) begin
        next_a[lane] = special_a;
        next_b[lane] = special_b;
        next_addend[lane] = special_addend;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_issue <= '0;
    end else begin
      seq_issue <= stage_valid[3] ? next_issue : 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      seq_a[lane * 32 +: 32] <= next_a[lane];
      seq_b[lane * 32 +: 32] <= next_b[lane];
      seq_addend[lane * 32 +: 32] <= next_addend[lane];
      seq_slot[lane * 2 +: 2] <= read_stage.slot;
    end
    seq_external <= next_external;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      if (read_stage.a_select == A_MULTIPLIER_LOAD) begin
        for (int lane = 0; lane < 4; lane++) begin
          multiplier[lane][read_stage.slot] <= aligned1[lane];
        end
      end
      if (read_stage.transfer) begin
        broadcast <= broadcast_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid[3]) begin
      if (fetch_scale_stage[3]) begin
        scale_source <= fetch_half_stage[3] ? fetched[63:32] : fetched[31:0];
      end else begin
        broadcast_next <= fetched;
      end
    end
  end

  // RESULTS
  logic [31:0] result [4];
  logic [31:0] lane_value [4];

  assign result_stage = stage[STAGES];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      result[lane] = result_value[lane * 32 +: 32];
      if (result_stage.substitute && result_stage.substitute_lane == 2'(lane)) begin
        lane_value[lane] = pivot_row[pivot_retire];
      end else begin
        lane_value[lane] = result[lane];
      end
    end
  end

  assign result_slot = result_stage.slot;

  always_comb begin
    result_lanes = '0;
    if (stage_valid[STAGES]) begin
      result_lanes = result_stage.issue;
      if (result_stage.special) begin
        result_lanes[result_stage.special_lane] = 1'b1;
      end
    end
  end

  // PIVOT ROW AND RECIPROCAL
  // The pivot row values wait here from their scale to the write of their column, at most four
  // at a time because the scale runs three columns ahead.
  always_ff @(posedge clk) begin
    if (start) begin
      pivot_write <= '0;
      pivot_read <= '0;
      pivot_retire <= '0;
    end else begin
      if (stage_valid[STAGES] && result_stage.push) begin
        pivot_write <= pivot_write + 2'd1;
      end
      if (stage_valid[3] && read_stage.pivot_advance) begin
        pivot_read <= pivot_read + 2'd1;
      end
      if (stage_valid[STAGES] && result_stage.substitute) begin
        pivot_retire <= pivot_retire + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES] && result_stage.push) begin
      pivot_row[pivot_write] <= result[result_stage.special_lane];
    end
    if (stage_valid[STAGES] && result_stage.divisor) begin
      divisor <= result[result_stage.divisor_lane];
    end
    if (divisor_ready) begin
      estimate <= seed;
    end
    if (stage_valid[STAGES] && result_stage.chain) begin
      case (result_stage.chain_step)
        2'd1:    estimate <= result[0];
        2'd3:    reciprocal[result_stage.reciprocal_index] <= result[0];
        default: error <= result[0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      divisor_ready <= 1'b0;
      reciprocal_ready <= 1'b0;
    end else begin
      divisor_ready <= stage_valid[STAGES] && result_stage.divisor;
      reciprocal_ready <= stage_valid[STAGES] && result_stage.chain && (result_stage.chain_step == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    reciprocal_index <= result_stage.reciprocal_index;
  end

  // FINAL VALUES
  assign final_valid = stage_valid[STAGES] && result_stage.final_write;
  assign final_odd = result_stage.final_odd;
  assign final_word = result_stage.final_word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      final_values[lane * 32 +: 32] = lane_value[lane];
    end
  end

  // WRITE QUEUE
  // Reads always win a bank. Results pass through two delay stages every cycle, and a result whose
  // write met a read stays pending in the stage it moves to. The oldest pending write goes first.
  // While the second stage is pending, the schedule holds back reads and fetches, so that write
  // always finds its bank and none is lost. Stalling the reads instead of queueing the writes
  // settles into a steady pattern of lost cycles in the solve.
  logic [2:1]        queue_valid;
  logic [2:1][1:0]   queue_bank;
  logic [2:1][7:0]   queue_address;
  logic [2:1][127:0] queue_data;

  logic [2:0]        candidate_valid;
  logic [2:0][1:0]   candidate_bank;
  logic [2:0][7:0]   candidate_address;
  logic [2:0][127:0] candidate_data;
  logic [383:0]      candidate_flat;
  logic [2:0]   grant;
  logic [2:0]   read_banks;

  always_comb begin
    candidate_valid[0] = queue_valid[2];
    candidate_bank[0] = queue_bank[2];
    candidate_address[0] = queue_address[2];
    candidate_data[0] = queue_data[2];
    candidate_valid[1] = queue_valid[1];
    candidate_bank[1] = queue_bank[1];
    candidate_address[1] = queue_address[1];
    candidate_data[1] = queue_data[1];
    candidate_valid[2] = stage_valid[STAGES] && result_stage.write;
    candidate_bank[2] = result_stage.write_bank;
    candidate_address[2] = result_stage.write_address;
    candidate_data[2] = {lane_value[3], lane_value[2], lane_value[1], lane_value[0]};
  end

  always_comb begin
    logic [2:0] taken;
    read_banks = '0;
    if (issue && operation.read0) begin
      read_banks[operation.bank0] = 1'b1;
    end
    if (issue && operation.read1) begin
      read_banks[operation.bank1] = 1'b1;
    end
    if (fetch) begin
      read_banks[fetch_macro[2:1]] = 1'b1;
    end
    taken = reserve;
    for (int index = 0; index < 3; index++) begin
      grant[index] = candidate_valid[index] && !taken[candidate_bank[index]];
      if (grant[index]) begin
        taken[candidate_bank[index]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid[1] <= 1'b0;
      queue_valid[2] <= 1'b0;
    end else begin
      queue_valid[1] <= candidate_valid[2] && !grant[2];
      queue_valid[2] <= candidate_valid[1] && !grant[1];
    end
  end

  always_ff @(posedge clk) begin
    queue_bank[1] <= candidate_bank[2];
    queue_address[1] <= candidate_address[2];
    queue_data[1] <= candidate_data[2];
    queue_bank[2] <= queue_bank[1];
    queue_address[2] <= queue_address[1];
    queue_data[2] <= queue_data[1];
  end

  assign queue_full = queue_valid[2];

  // SCRATCH PORTS
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 6; macro++) begin
      logic writing;
      logic reading;
      writing = raw_write && raw_macro == 3'(macro);
      for (int index = 0; index < 3; index++) begin
        if (grant[index] && candidate_bank[index] == 2'(macro / 2)) begin
          writing = 1'b1;
        end
      end
      reading = read_banks[macro / 2];
      if (rst) begin
        scratch_enable[macro] <= 1'b0;
        scratch_write[macro] <= 1'b0;
      end else begin
        scratch_enable[macro] <= writing | reading;
        scratch_write[macro] <= writing;
      end
    end
  end

  assign candidate_flat = candidate_data;

  // Address and data registers load every cycle, since the macro ignores them when not enabled.
  // The read address is chosen without the acceptance decision, because it only counts when the
  // enable above is set. A fetch never shares a bank with an accepted read.
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 6; macro++) begin
      logic [1:0] bank;
      bank = 2'(macro / 2);
      scratch_wdata[macro * 64 +: 64] <= raw_data;
      if (raw_write) begin
        scratch_address[macro * 8 +: 8] <= raw_address;
      end else if (fetch && fetch_macro[2:1] == bank) begin
        scratch_address[macro * 8 +: 8] <= fetch_address;
      end else if (operation.read0 && operation.bank0 == bank) begin
        scratch_address[macro * 8 +: 8] <= operation.address0;
      end else if (operation.read1 && operation.bank1 == bank) begin
        scratch_address[macro * 8 +: 8] <= operation.address1;
      end
      for (int index = 0; index < 3; index++) begin
        if (grant[index] && candidate_bank[index] == bank) begin
          scratch_address[macro * 8 +: 8] <= candidate_address[index];
          scratch_wdata[macro * 64 +: 64] <= candidate_flat[index * 128 + (macro % 2) * 64 +: 64];
        end
      end
    end
  end

  // CHECKS
  // A read never returns a word whose write is still pending, and no write is dropped.
  for (genvar index = 1; index <= 2; index++) begin : g_check
    queued_read0: assert property (@(posedge clk) disable iff (rst)
      !(queue_valid[index] && issue && operation.read0 && operation.bank0 == queue_bank[index] &&
        operation.address0 == queue_address[index]));
    queued_read1: assert property (@(posedge clk) disable iff (rst)
      !(queue_valid[index] && issue && operation.read1 && operation.bank1 == queue_bank[index] &&
        operation.address1 == queue_address[index]));
    queued_fetch: assert property (@(posedge clk) disable iff (rst)
      !(queue_valid[index] && fetch && fetch_macro[2:1] == queue_bank[index] &&
        fetch_address == queue_address[index]));
  end

  arriving_read0: assert property (@(posedge clk) disable iff (rst)
    !(candidate_valid[2] && issue && operation.read0 && operation.bank0 == candidate_bank[2] &&
      operation.address0 == candidate_address[2]));
  arriving_read1: assert property (@(posedge clk) disable iff (rst)
    !(candidate_valid[2] && issue && operation.read1 && operation.bank1 == candidate_bank[2] &&
      operation.address1 == candidate_address[2]));
  arriving_fetch: assert property (@(posedge clk) disable iff (rst)
    !(candidate_valid[2] && fetch && fetch_macro[2:1] == candidate_bank[2] && fetch_address == candidate_address[2]));

  reads_reserved: assert property (@(posedge clk) disable iff (rst)
    (read_banks & ~reserve) == 3'b000);

  oldest_written: assert property (@(posedge clk) disable iff (rst)
    !queue_valid[2] || grant[0]);

endmodule
