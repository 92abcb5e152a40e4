// Topology directory with true LRU replacement, miss request, refill and preload slot state.
module eie_directory (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // LOOKUP
  input  logic        lookup_valid,
  input  logic [15:0] lookup_pattern,
  output logic        lookup_done,
  output logic        lookup_hit,
  output logic [4:0]  lookup_slot,

  // MISS REQUEST
  input  logic        miss_enable,
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [15:0] miss_pattern,
  output logic        event_miss_accepted,

  // REFILL
  output logic        refill_pending,
  output logic [15:0] refill_pattern,
  output logic [4:0]  refill_slot,
  output logic        refill_requested,
  input  logic        refill_done,
  input  logic [1:0]  refill_outcome,

  // PRELOAD
  output logic        preload_open,
  output logic [4:0]  preload_slot,

  // AHB OPERATIONS
  input  logic        dir_req,
  input  logic [1:0]  dir_op,
  input  logic [4:0]  dir_slot,
  input  logic [15:0] dir_pattern,
  output logic        dir_ack,
  output logic        dir_error,
  output logic [31:0] dir_rdata
);

  localparam int SLOTS = 21;

  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] LIVE     = 3'd1;
  localparam logic [2:0] REFILL   = 3'd2;
  localparam logic [2:0] PRELOAD  = 3'd3;
  localparam logic [2:0] REJECTED = 3'd4;

  localparam logic [1:0] OUTCOME_COMPLETE = 2'd0;
  localparam logic [1:0] OUTCOME_REJECTED = 2'd1;

  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_OPEN   = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [1:0] OP_CLEAR  = 2'd3;

  // CLOCK GATE

  logic gated_clk;
  logic miss_waiting;
  logic unit_active;

  assign unit_active = lookup_valid | lookup_done | refill_done | dir_req | dir_ack | miss_waiting
                     | event_miss_accepted;

  eie_clock_gate gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (gated_clk)
  );

  // ENTRY TABLE

  logic [2:0]  entry_state [SLOTS];
  logic [15:0] entry_key [SLOTS];

  logic [SLOTS-1:0] used;
  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] refilling;
  logic [SLOTS-1:0] preloading;
  logic [SLOTS-1:0] rejected;
  logic [SLOTS-1:0] ranked;

  for (genvar i = 0; i < SLOTS; i++) begin : g_decode
    assign used[i] = entry_state[i] != FREE;
    assign live[i] = entry_state[i] == LIVE;
    assign refilling[i] = entry_state[i] == REFILL;
    assign preloading[i] = entry_state[i] == PRELOAD;
    assign rejected[i] = entry_state[i] == REJECTED;
  end

  assign ranked = live | rejected;

  // COMPARE

  // The lookup and the AHB operation share one comparator. An AHB operation waits while
  // lookup_valid is high, so the two never need it in the same cycle.
  logic [15:0]      compare_pattern;
  logic [SLOTS-1:0] match;
  logic [4:0]       match_slot;
  logic             present;
  logic             match_live;
  logic             match_rejected;
  logic             match_blocking;

  assign compare_pattern = lookup_valid ? lookup_pattern : dir_pattern;

  for (genvar i = 0; i < SLOTS; i++) begin : g_match
    assign match[i] = used[i] & (entry_key[i] == compare_pattern);
  end

  assign present = |match;
  assign match_live = |(match & live);
  assign match_rejected = |(match & rejected);
  assign match_blocking = |(match & (live | refilling | preloading));

  always_comb begin
    match_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (match[i]) begin
        match_slot = match_slot | 5'(i);
      end
    end
  end

  // AGES

  // One register per pair of slots, set when the lower slot was used before the higher one.
  // Ages are compared only between LIVE and REJECTED slots, and a slot is touched whenever
  // it becomes one of them, so the registers need no reset.
  logic [SLOTS-1:0] older_than [SLOTS];   // older_than[i][j]: slot i used before slot j
  logic [SLOTS-1:0] touch_first;
  logic [SLOTS-1:0] touch_last;

  for (genvar i = 0; i < SLOTS; i++) begin : g_age_row
    assign older_than[i][i] = 1'b1;
    for (genvar j = i + 1; j < SLOTS; j++) begin : g_age
      logic age;

      always_ff @(posedge gated_clk) begin
        if (touch_last[i]) begin
          age <= 1'b0;
        end else if (touch_last[j]) begin
          age <= 1'b1;
        end else if (touch_first[i]) begin
          age <= 1'b0;
        end else if (touch_first[j]) begin
          age <= 1'b1;
        end
      end

      assign older_than[i][j] = age;
      assign older_than[j][i] = !age;
    end
  end

  // VICTIM

  // A preload never takes the slot of the last LIVE hit, because that step may still be
  // reading it. The mask is dropped in a lookup cycle, where the old step has finished.
  logic [SLOTS-1:0] protected_slot;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] least_recent;
  logic [SLOTS-1:0] first_free;
  logic [SLOTS-1:0] victim;
  logic [4:0]       victim_slot;
  logic             free_any;

  assign eligible = ranked & ~(lookup_valid ? '0 : protected_slot);
  assign free_any = |(~used);

  for (genvar i = 0; i < SLOTS; i++) begin : g_victim
    assign least_recent[i] = eligible[i] & (&(older_than[i] | ~eligible));
  end

  always_comb begin
    first_free = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!used[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
  end

  assign victim = free_any ? first_free : least_recent;

  always_comb begin
    victim_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (victim[i]) begin
        victim_slot = victim_slot | 5'(i);
      end
    end
  end

  // DECISIONS

  logic allocate;
  logic refill_live;
  logic refill_rejected;
  logic operation_go;
  logic open_go;
  logic open_refused;
  logic open_take;
  logic commit_go;
  logic clear_go;
  logic read_go;
  logic read_out_of_range;
  logic [SLOTS-1:0] open_target;
  logic handshake;

  assign allocate = lookup_valid & !present & !refill_pending & miss_enable;

  assign refill_live = refill_done & (refill_outcome == OUTCOME_COMPLETE);
  assign refill_rejected = refill_done & (refill_outcome == OUTCOME_REJECTED);

  assign operation_go = dir_req & !dir_ack & !lookup_valid;
  assign read_go = operation_go & (dir_op == OP_READ);
  assign open_go = operation_go & (dir_op == OP_OPEN);
  assign commit_go = operation_go & (dir_op == OP_COMMIT) & preload_open;
  assign clear_go = operation_go & (dir_op == OP_CLEAR);

  assign read_out_of_range = dir_slot >= 5'(SLOTS);
  assign open_refused = preload_open | match_blocking;
  assign open_take = open_go & !open_refused;
  assign open_target = match_rejected ? (match & rejected) : victim;

  assign handshake = miss_valid & miss_ready;

  assign touch_first = (refill_live | refill_rejected) ? refilling : '0;
  assign touch_last = (lookup_valid ? (match & ranked) : '0) | (commit_go ? preloading : '0);

  // ENTRY UPDATE

  // No two of these conditions can name one slot in the same cycle. An allocation needs
  // no refill pending, and the refilling slot is neither a victim nor a preload target.
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        entry_state[i] <= FREE;
      end else if (allocate & victim[i]) begin
        entry_state[i] <= REFILL;
      end else if (refill_done & refilling[i]) begin
        if (refill_live) begin
          entry_state[i] <= LIVE;
        end else if (refill_rejected) begin
          entry_state[i] <= REJECTED;
        end else begin
          entry_state[i] <= FREE;
        end
      end else if (open_take & open_target[i]) begin
        entry_state[i] <= PRELOAD;
      end else if (commit_go & preloading[i]) begin
        entry_state[i] <= LIVE;
      end else if (clear_go & rejected[i]) begin
        entry_state[i] <= FREE;
      end
    end

    always_ff @(posedge gated_clk) begin
      if ((allocate & victim[i]) | (open_take & open_target[i])) begin
        entry_key[i] <= compare_pattern;
      end
    end
  end

  // REFILL AND MISS REQUEST

  logic [15:0] refill_key;

  always_ff @(posedge gated_clk) begin
    if (allocate) begin
      refill_key <= lookup_pattern;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      miss_waiting <= 1'b0;
      refill_requested <= 1'b0;
      event_miss_accepted <= 1'b0;
    end else begin
      event_miss_accepted <= handshake;
      if (allocate) begin
        miss_waiting <= 1'b1;
      end else if (handshake) begin
        miss_waiting <= 1'b0;
      end
      if (handshake) begin
        refill_requested <= 1'b1;
      end else if (refill_done) begin
        refill_requested <= 1'b0;
      end
    end
  end

  assign miss_valid = miss_waiting & !rst;
  assign miss_pattern = refill_key;
  assign refill_pattern = refill_key;
  assign refill_pending = |refilling;
  assign preload_open = |preloading;

  always_comb begin
    refill_slot = '0;
    preload_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (refilling[i]) begin
        refill_slot = refill_slot | 5'(i);
      end
      if (preloading[i]) begin
        preload_slot = preload_slot | 5'(i);
      end
    end
  end

  // LOOKUP RESULT

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lookup_done <= 1'b0;
      lookup_hit <= 1'b0;
      protected_slot <= '0;
    end else begin
      lookup_done <= lookup_valid;
      lookup_hit <= lookup_valid & match_live;
      if (lookup_valid) begin
        protected_slot <= match & live;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lookup_valid) begin
      lookup_slot <= match_slot;
    end
  end

  // AHB RESPONSE

  logic [2:0]  read_state;
  logic [15:0] read_key;

  always_comb begin
    read_state = FREE;
    read_key = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (dir_slot == 5'(i)) begin
        read_state = entry_state[i];
        read_key = entry_key[i];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      dir_ack <= 1'b0;
      dir_error <= 1'b0;
    end else begin
      dir_ack <= operation_go;
      dir_error <= (read_go & read_out_of_range)
                 | (open_go & open_refused)
                 | (operation_go & (dir_op == OP_COMMIT) & !preload_open);
    end
  end

  // A FREE slot reads with key 0, since its key register is never reset.
  always_ff @(posedge gated_clk) begin
    if (operation_go) begin
      dir_rdata <= (read_go & (read_state != FREE)) ? {13'd0, read_state, read_key} : '0;
    end
  end

  // CHECKS

  outcome_needs_refill: assert property (@(posedge clk) disable iff (rst)
    !refill_done || (refill_pending && refill_requested));
  outcome_is_known: assert property (@(posedge clk) disable iff (rst)
    !refill_done || (refill_outcome != 2'd3));

endmodule
