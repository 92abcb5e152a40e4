`timescale 1ps / 1ps

module eie_directory_tb;

  localparam int CLK_HALF = 625;
  localparam int SLOTS = 21;

  localparam int FREE = 0;
  localparam int LIVE = 1;
  localparam int REFILL = 2;
  localparam int PRELOAD = 3;
  localparam int REJECTED = 4;

  localparam logic [1:0] COMPLETE = 2'd0;
  localparam logic [1:0] REJECT = 2'd1;
  localparam logic [1:0] ABORT = 2'd2;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_OPEN = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // RESULTS

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("FAIL at %0t ps: %s", $time, name);
      end
    end
  endtask

  // DEVICE UNDER TEST

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        lookup_valid = 1'b0;
  logic [15:0] lookup_pattern = '0;
  logic        lookup_done;
  logic        lookup_hit;
  logic [4:0]  lookup_slot;
  logic        miss_enable = 1'b1;
  logic        miss_valid;
  logic        miss_ready = 1'b0;
  logic [15:0] miss_pattern;
  logic        event_miss_accepted;
  logic        refill_pending;
  logic [15:0] refill_pattern;
  logic [4:0]  refill_slot;
  logic        refill_requested;
  logic        refill_done = 1'b0;
  logic [1:0]  refill_outcome = COMPLETE;
  logic        preload_open;
  logic [4:0]  preload_slot;
  logic        dir_req = 1'b0;
  logic [1:0]  dir_op = OP_READ;
  logic [4:0]  dir_slot = '0;
  logic [15:0] dir_pattern = '0;
  logic        dir_ack;
  logic        dir_error;
  logic [31:0] dir_rdata;

  always #(CLK_HALF) clk = !clk;

  eie_directory dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .lookup_valid        (lookup_valid),
    .lookup_pattern      (lookup_pattern),
    .lookup_done         (lookup_done),
    .lookup_hit          (lookup_hit),
    .lookup_slot         (lookup_slot),
    .miss_enable         (miss_enable),
    .miss_valid          (miss_valid),
    .miss_ready          (miss_ready),
    .miss_pattern        (miss_pattern),
    .event_miss_accepted (event_miss_accepted),
    .refill_pending      (refill_pending),
    .refill_pattern      (refill_pattern),
    .refill_slot         (refill_slot),
    .refill_requested    (refill_requested),
    .refill_done         (refill_done),
    .refill_outcome      (refill_outcome),
    .preload_open        (preload_open),
    .preload_slot        (preload_slot),
    .dir_req             (dir_req),
    .dir_op              (dir_op),
    .dir_slot            (dir_slot),
    .dir_pattern         (dir_pattern),
    .dir_ack             (dir_ack),
    .dir_error           (dir_error),
    .dir_rdata           (dir_rdata)
  );

  // REFERENCE MODEL

  // Written from the directory rules, with LRU kept as a list of LIVE and REJECTED slots,
  // least recently used first.
  int          model_state [SLOTS];
  logic [15:0] model_key [SLOTS];
  int          order [$];
  int          protected_slot = -1;
  bit          model_miss_valid;
  bit          model_requested;
  bit          model_event;
  logic [15:0] model_refill_key;
  bit          model_done;
  bit          model_hit;
  int          model_slot;
  bit          model_ack;
  bit          model_error;
  logic [31:0] model_rdata;

  function automatic int model_find(logic [15:0] pattern);
    for (int i = 0; i < SLOTS; i++) begin
      if (model_state[i] != FREE && model_key[i] == pattern) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int model_index(int state);
    for (int i = 0; i < SLOTS; i++) begin
      if (model_state[i] == state) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int model_victim(bit protect);
    for (int i = 0; i < SLOTS; i++) begin
      if (model_state[i] == FREE) begin
        return i;
      end
    end
    foreach (order[k]) begin
      if (!(protect && order[k] == protected_slot)) begin
        return order[k];
      end
    end
    return -1;
  endfunction

  function automatic void model_touch(int slot);
    foreach (order[k]) begin
      if (order[k] == slot) begin
        order.delete(k);
        break;
      end
    end
    order.push_back(slot);
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < SLOTS; i++) begin
      model_state[i] = FREE;
    end
    order.delete();
    protected_slot = -1;
    model_miss_valid = 1'b0;
    model_requested = 1'b0;
    model_event = 1'b0;
    model_done = 1'b0;
    model_hit = 1'b0;
    model_ack = 1'b0;
    model_error = 1'b0;
  endfunction

  function automatic void model_edge();
    int next_state [SLOTS];
    logic [15:0] next_key [SLOTS];
    int refilling;
    int preloading;
    int found;
    int target;
    int touch_refill;
    int touch_last;
    bit operation;
    bit miss_was_valid;
    int kept [$];

    next_state = model_state;
    next_key = model_key;
    refilling = model_index(REFILL);
    preloading = model_index(PRELOAD);
    touch_refill = -1;
    touch_last = -1;
    miss_was_valid = model_miss_valid;

    // lookup
    model_done = lookup_valid;
    model_hit = 1'b0;
    if (lookup_valid) begin
      found = model_find(lookup_pattern);
      model_hit = found >= 0 && model_state[found] == LIVE;
      model_slot = found >= 0 ? found : 0;
      protected_slot = model_hit ? found : -1;
      if (found >= 0 && (model_state[found] == LIVE || model_state[found] == REJECTED)) begin
        touch_last = found;
      end else if (found < 0 && refilling < 0 && miss_enable) begin
        target = model_victim(1'b0);
        next_state[target] = REFILL;
        next_key[target] = lookup_pattern;
        model_refill_key = lookup_pattern;
        model_miss_valid = 1'b1;
      end
    end

    // refill outcome
    if (refill_done && refilling >= 0) begin
      case (refill_outcome)
        COMPLETE: begin
          next_state[refilling] = LIVE;
          touch_refill = refilling;
        end
        REJECT: begin
          next_state[refilling] = REJECTED;
          touch_refill = refilling;
        end
        default: begin
          next_state[refilling] = FREE;
        end
      endcase
    end
    if (refill_done) begin
      model_requested = 1'b0;
    end

    // miss handshake
    model_event = miss_was_valid && miss_ready;
    if (model_event) begin
      model_miss_valid = 1'b0;
      model_requested = 1'b1;
    end

    // AHB operation, held off by a lookup
    operation = dir_req && !model_ack && !lookup_valid;
    model_ack = operation;
    model_error = 1'b0;
    if (operation) begin
      model_rdata = '0;
      case (dir_op)
        OP_READ: begin
          model_error = dir_slot >= SLOTS;
          if (dir_slot < SLOTS && model_state[dir_slot] != FREE) begin
            model_rdata = {13'd0, 3'(model_state[dir_slot]), model_key[dir_slot]};
          end
        end
        OP_OPEN: begin
          found = model_find(dir_pattern);
          if (preloading >= 0 || (found >= 0 && model_state[found] != REJECTED)) begin
            model_error = 1'b1;
          end else begin
            target = found >= 0 ? found : model_victim(protected_slot >= 0);
            next_state[target] = PRELOAD;
            next_key[target] = dir_pattern;
          end
        end
        OP_COMMIT: begin
          if (preloading < 0) begin
            model_error = 1'b1;
          end else begin
            next_state[preloading] = LIVE;
            touch_last = preloading;
          end
        end
        default: begin
          for (int i = 0; i < SLOTS; i++) begin
            if (model_state[i] == REJECTED) begin
              next_state[i] = FREE;
            end
          end
        end
      endcase
    end

    // state, then LRU with the refill touched first
    model_state = next_state;
    model_key = next_key;
    foreach (order[k]) begin
      if (model_state[order[k]] == LIVE || model_state[order[k]] == REJECTED) begin
        kept.push_back(order[k]);
      end
    end
    order = kept;
    if (touch_refill >= 0) begin
      model_touch(touch_refill);
    end
    if (touch_last >= 0) begin
      model_touch(touch_last);
    end
  endfunction

  // COMPARISON

  int cycle = 0;
  bit compare_ages = 1'b1;

  task automatic compare();
    bit same;
    int refilling;
    int preloading;

    refilling = model_index(REFILL);
    preloading = model_index(PRELOAD);
    same = 1'b1;
    same &= lookup_done == model_done;
    same &= lookup_hit == model_hit;
    same &= !model_done || lookup_slot == 5'(model_slot);
    same &= miss_valid == (model_miss_valid && !rst);
    same &= !model_miss_valid || miss_pattern == model_refill_key;
    same &= event_miss_accepted == model_event;
    same &= refill_pending == (refilling >= 0);
    same &= refilling < 0 || (refill_slot == 5'(refilling) && refill_pattern == model_key[refilling]);
    same &= refill_requested == model_requested;
    same &= preload_open == (preloading >= 0);
    same &= preloading < 0 || preload_slot == 5'(preloading);
    same &= dir_ack == model_ack;
    same &= dir_error == model_error;
    same &= !model_ack || dir_rdata == model_rdata;
    for (int i = 0; i < SLOTS; i++) begin
      same &= dut.entry_state[i] == 3'(model_state[i]);
      same &= model_state[i] == FREE || dut.entry_key[i] == model_key[i];
    end
    if (compare_ages) begin
      foreach (order[k]) begin
        for (int q = k + 1; q < order.size(); q++) begin
          same &= dut.older_than[order[k]][order[q]] == 1'b1;
        end
      end
    end
    if (!same && failed < 3) begin
      $display("  lookup %b %b %0d / %b %b %0d  miss %b %h / %b %h  event %b/%b  refill %b %0d %h %b / %0d %b",
               lookup_done, lookup_hit, lookup_slot, model_done, model_hit, model_slot,
               miss_valid, miss_pattern, model_miss_valid, model_refill_key, event_miss_accepted, model_event,
               refill_pending, refill_slot, refill_pattern, refill_requested, refilling, model_requested);
      $display("  preload %b %0d / %0d  dir %b %b %h / %b %b %h", preload_open, preload_slot, preloading,
               dir_ack, dir_error, dir_rdata, model_ack, model_error, model_rdata);
      for (int i = 0; i < SLOTS; i++) begin
        $display("  slot %0d: %0d %h / %0d %h", i, dut.entry_state[i], dut.entry_key[i], model_state[i], model_key[i]);
      end
      $display("  order %p", order);
    end
    check(same, $sformatf("cycle %0d matches the reference model", cycle));
  endtask

  // The model takes the inputs that the edge samples, and both are compared just after it.
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      model_reset();
    end else begin
      model_edge();
    end
    #100;
    compare();
  end

  // STIMULUS

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic apply_reset(input int cycles);
    rst = 1'b1;
    lookup_valid = 1'b0;
    miss_ready = 1'b0;
    refill_done = 1'b0;
    dir_req = 1'b0;
    repeat (cycles) begin
      next_cycle();
    end
    rst = 1'b0;
  endtask

  task automatic lookup(input logic [15:0] pattern, output bit hit, output int slot);
    lookup_valid = 1'b1;
    lookup_pattern = pattern;
    next_cycle();
    lookup_valid = 1'b0;
    check(lookup_done, "lookup result in the cycle after the lookup");
    hit = lookup_hit;
    slot = lookup_slot;
  endtask

  task automatic step(input logic [15:0] pattern);
    bit hit;
    int slot;
    lookup(pattern, hit, slot);
  endtask

  task automatic accept_miss();
    miss_ready = 1'b1;
    next_cycle();
    miss_ready = 1'b0;
  endtask

  task automatic finish_refill(input logic [1:0] outcome);
    refill_done = 1'b1;
    refill_outcome = outcome;
    next_cycle();
    refill_done = 1'b0;
  endtask

  // Holds the request through the acknowledge cycle, as the AHB unit does.
  task automatic operate(input logic [1:0] op, input int slot, input logic [15:0] pattern,
                         output bit error, output logic [31:0] rdata);
    dir_req = 1'b1;
    dir_op = op;
    dir_slot = 5'(slot);
    dir_pattern = pattern;
    do begin
      next_cycle();
    end while (!dir_ack);
    error = dir_error;
    rdata = dir_rdata;
    next_cycle();
    dir_req = 1'b0;
  endtask

  task automatic read_entry(input int slot, output int state, output logic [15:0] key);
    bit error;
    logic [31:0] rdata;
    operate(OP_READ, slot, '0, error, rdata);
    state = int'(rdata[18:16]);
    key = rdata[15:0];
  endtask

  task automatic open_preload(input logic [15:0] pattern, output bit error);
    logic [31:0] rdata;
    operate(OP_OPEN, 0, pattern, error, rdata);
  endtask

  task automatic commit_preload(output bit error);
    logic [31:0] rdata;
    operate(OP_COMMIT, 0, '0, error, rdata);
  endtask

  task automatic clear_rejected();
    bit error;
    logic [31:0] rdata;
    operate(OP_CLEAR, 0, '0, error, rdata);
  endtask

  // Miss, request accepted, refill finished with the given outcome. Returns the slot.
  task automatic refill(input logic [15:0] pattern, input logic [1:0] outcome, output int slot);
    step(pattern);
    check(miss_valid && miss_pattern == pattern, $sformatf("miss request for %h", pattern));
    slot = refill_slot;
    accept_miss();
    finish_refill(outcome);
  endtask

  task automatic expect_entry(input int slot, input int state, input logic [15:0] key, input string name);
    int read_state;
    logic [15:0] read_key;
    read_entry(slot, read_state, read_key);
    check(read_state == state && (state == FREE || read_key == key), name);
  endtask

  function automatic logic [15:0] pattern_of(int index);
    return 16'h4000 + 16'(index * 16'h0101);
  endfunction

  task automatic fill_all_live();
    int slot;
    for (int i = 0; i < SLOTS; i++) begin
      refill(pattern_of(i), COMPLETE, slot);
      check(slot == i, "free slots are taken in index order");
    end
  endtask

  // TESTS

  task automatic test_reset_state();
    bit all_free;
    int state;
    logic [15:0] key;
    all_free = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      read_entry(i, state, key);
      all_free &= state == FREE && key == 16'h0000;
    end
    check(all_free, "every slot reads FREE with key 0 after reset");
    check(!miss_valid && !refill_pending && !refill_requested && !preload_open, "nothing pending after reset");
  endtask

  task automatic test_miss_and_refill();
    bit hit;
    int slot;
    lookup(16'h1234, hit, slot);
    check(!hit, "absent pattern is stale");
    check(miss_valid && miss_pattern == 16'h1234, "absent pattern raises a miss request");
    check(refill_pending && refill_slot == 5'd0 && !refill_requested, "lowest FREE slot refills, not yet requested");
    next_cycle();
    check(miss_valid, "miss request held until accepted");
    accept_miss();
    check(event_miss_accepted && refill_requested && !miss_valid, "handshake sets refill_requested");
    next_cycle();
    check(!event_miss_accepted, "miss event is one cycle");
    lookup(16'h1234, hit, slot);
    check(!hit && !miss_valid, "refilling pattern is stale and raises nothing");
    finish_refill(COMPLETE);
    check(!refill_pending && !refill_requested, "completion ends the refill");
    lookup(16'h1234, hit, slot);
    check(hit && slot == 0, "refilled pattern hits its slot");
    expect_entry(0, LIVE, 16'h1234, "refilled slot reads LIVE");
  endtask

  // Every slot in use: each new miss must take the least recently used slot.
  task automatic test_lru_full();
    int slot;
    int expected [$];
    bit hit;
    int hit_slot;
    fill_all_live();
    for (int i = 0; i < SLOTS; i++) begin
      expected.push_back(i);
    end

    step(pattern_of(0));
    expected.delete(0);
    expected.push_back(0);
    step(pattern_of(2));
    step(pattern_of(3));
    expected.delete(1);
    expected.delete(1);
    expected.push_back(2);
    expected.push_back(3);
    check(expected[0] == 1, "expected order worked out");

    for (int n = 0; n < 2 * SLOTS; n++) begin
      step(16'h9000 + 16'(n));
      check(refill_slot == 5'(expected[0]), $sformatf("miss %0d takes the least recently used slot %0d", n, expected[0]));
      slot = refill_slot;
      accept_miss();
      finish_refill(COMPLETE);
      expected.delete(0);
      expected.push_back(slot);
      if (n % 5 == 2) begin
        lookup(16'h9000 + 16'(n - 1), hit, hit_slot);
        check(hit, "recent refill hits");
        foreach (expected[k]) begin
          if (expected[k] == hit_slot) begin
            expected.delete(k);
            break;
          end
        end
        expected.push_back(hit_slot);
      end
    end
  endtask

  // A REJECTED entry is ranked with the LIVE ones and is evicted only when it is oldest.
  task automatic test_rejected_aging();
    int rejected_slot;
    int slot;
    bit hit;
    int hit_slot;
    fill_all_live();
    refill(16'hBAD0, REJECT, rejected_slot);
    check(rejected_slot == 0, "rejected pattern took the oldest slot");
    expect_entry(rejected_slot, REJECTED, 16'hBAD0, "outcome rejected leaves a REJECTED entry");

    lookup(16'hBAD0, hit, hit_slot);
    check(!hit && !miss_valid && !refill_pending, "REJECTED hit is stale and raises nothing");

    for (int i = 1; i < SLOTS; i++) begin
      step(pattern_of(i));
    end
    step(16'hBAD0);
    step(16'h7777);
    check(refill_slot != 5'(rejected_slot), "touched REJECTED entry is not the victim");
    slot = refill_slot;
    accept_miss();
    finish_refill(COMPLETE);

    for (int i = 1; i < SLOTS; i++) begin
      if (i != slot) begin
        step(pattern_of(i));
      end
    end
    step(16'h7777);
    step(16'h7778);
    check(refill_slot == 5'(rejected_slot), "REJECTED entry is evicted once it is least recently used");
    accept_miss();
    finish_refill(COMPLETE);
    step(16'hBAD0);
    check(miss_valid && miss_pattern == 16'hBAD0, "evicted rejected pattern is requested again");
    accept_miss();
    finish_refill(REJECT);
  endtask

  // Two out-of-range patterns and a valid one, stepped in turn, with each refill lasting two
  // further steps. Each out-of-range pattern is requested once, and the valid one is served.
  task automatic test_two_out_of_range();
    logic [15:0] patterns [3];
    int requests [3];
    int steps_left;
    bit served;
    bit hit;
    int slot;
    patterns = '{16'hA0A0, 16'hB0B0, 16'hC0C0};
    requests = '{0, 0, 0};
    steps_left = -1;
    served = 1'b0;
    for (int round = 0; round < 12; round++) begin
      for (int p = 0; p < 3; p++) begin
        lookup(patterns[p], hit, slot);
        if (p == 2 && hit) begin
          served = 1'b1;
        end
        if (miss_valid) begin
          requests[p]++;
          accept_miss();
          steps_left = 2;
        end else if (steps_left > 0) begin
          steps_left--;
        end
        if (steps_left == 0) begin
          finish_refill(refill_pattern == patterns[2] ? COMPLETE : REJECT);
          steps_left = -1;
        end
      end
    end
    check(requests[0] == 1 && requests[1] == 1, "each out-of-range pattern is requested once");
    check(requests[2] == 1 && served, "the valid pattern is requested and served");
  endtask

  // A matching fill of the wrong length ends the refill, and the next step asks again.
  task automatic test_wrong_length_abort();
    int slot;
    bit hit;
    int hit_slot;
    step(16'h5A5A);
    slot = refill_slot;
    accept_miss();
    finish_refill(ABORT);
    check(!refill_pending && !refill_requested, "aborted refill leaves nothing pending");
    expect_entry(slot, FREE, '0, "aborted slot is FREE");
    step(16'h5A5A);
    check(miss_valid && miss_pattern == 16'h5A5A && refill_slot == 5'(slot), "next step raises a new request");
    accept_miss();
    finish_refill(COMPLETE);
    lookup(16'h5A5A, hit, hit_slot);
    check(hit && hit_slot == slot, "second refill serves the pattern");
  endtask

  // A core reset drops an accepted request, so a late fill for it finds no accepted refill.
  task automatic test_reset_drops_request();
    step(16'h0F0F);
    check(miss_valid, "request raised before the reset");
    rst = 1'b1;
    #1;
    check(!miss_valid, "miss_valid is low from the first reset cycle");
    next_cycle();
    rst = 1'b0;
    step(16'h1111);
    accept_miss();
    check(refill_requested, "request accepted");
    apply_reset(2);
    check(!refill_pending && !refill_requested && !miss_valid, "core reset clears the refill");
    step(16'h2222);
    check(miss_valid && refill_pattern == 16'h2222 && !refill_requested,
          "new refill is not requested until its own handshake");
    accept_miss();
    finish_refill(COMPLETE);
  endtask

  task automatic test_preload();
    bit error;
    int slot;
    int state;
    logic [15:0] key;
    int rejected_slot;

    commit_preload(error);
    check(error, "commit with no preload open is an error");
    open_preload(16'hC001, error);
    check(!error && preload_open, "preload opens");
    slot = preload_slot;
    expect_entry(slot, PRELOAD, 16'hC001, "preload slot reads PRELOAD");
    open_preload(16'hC002, error);
    check(error, "second preload open is an error");
    step(16'hC001);
    check(!lookup_hit && !miss_valid, "preloading pattern is stale and raises nothing");
    commit_preload(error);
    check(!error && !preload_open, "commit closes the preload");
    step(16'hC001);
    check(lookup_hit && lookup_slot == 5'(slot), "committed pattern hits");

    open_preload(16'hC001, error);
    check(error, "preload of a LIVE pattern is an error");

    refill(16'hC003, REJECT, rejected_slot);
    open_preload(16'hC003, error);
    check(!error && preload_slot == 5'(rejected_slot), "preload of a REJECTED pattern reopens its entry");
    for (int i = 0; i < SLOTS; i++) begin
      read_entry(i, state, key);
      check(i == rejected_slot || state == FREE || key != 16'hC003, "the pattern stays in one entry");
    end
    commit_preload(error);

    step(16'hC004);
    open_preload(16'hC004, error);
    check(error, "preload of a REFILL pattern is an error");
    accept_miss();
    finish_refill(REJECT);
    clear_rejected();
    step(16'hC004);
    check(miss_valid, "cleared pattern is requested again");
    accept_miss();
    finish_refill(COMPLETE);
  endtask

  // With every slot LIVE, a step hits slot 7 and twenty preloads then make it the oldest.
  task automatic test_preload_protects_read_slot();
    bit error;
    bit hit;
    int slot;
    int first;
    fill_all_live();
    lookup(pattern_of(7), hit, slot);
    check(hit && slot == 7, "step hits slot 7");
    for (int n = 0; n < SLOTS - 1; n++) begin
      open_preload(16'hE000 + 16'(n), error);
      if (n == 0) begin
        first = preload_slot;
      end
      check(!error && preload_slot != 5'd7, "preload victim in LRU order");
      commit_preload(error);
    end
    open_preload(16'hEFFF, error);
    check(!error && preload_slot != 5'd7, "preload passes over the slot of the last hit");
    check(preload_slot == 5'(first), "preload takes the next oldest slot instead");
    commit_preload(error);
  endtask

  // A preload open arriving with a lookup miss waits one cycle and takes another slot.
  task automatic test_operation_meets_lookup();
    int waited;
    lookup_valid = 1'b1;
    lookup_pattern = 16'hD001;
    dir_req = 1'b1;
    dir_op = OP_OPEN;
    dir_pattern = 16'hD002;
    next_cycle();
    lookup_valid = 1'b0;
    check(!dir_ack, "operation is held off by the lookup");
    waited = 0;
    while (!dir_ack) begin
      next_cycle();
      waited++;
    end
    check(waited == 1 && !dir_error, "operation completes one cycle later");
    check(refill_slot == 5'd0 && preload_slot == 5'd1, "refill and preload take different slots");
    next_cycle();
    dir_req = 1'b0;
    accept_miss();
    finish_refill(COMPLETE);
  endtask

  task automatic test_same_cycle_outcomes();
    bit error;
    int refill_index;
    int preload_index;

    // lookup of the completing pattern
    step(16'hF001);
    accept_miss();
    lookup_valid = 1'b1;
    lookup_pattern = 16'hF001;
    refill_done = 1'b1;
    refill_outcome = COMPLETE;
    next_cycle();
    lookup_valid = 1'b0;
    refill_done = 1'b0;
    check(!lookup_hit && !miss_valid, "lookup in the completion cycle is stale and raises nothing");
    step(16'hF001);
    check(lookup_hit, "next lookup hits");

    // lookup miss while another refill completes
    step(16'hF002);
    accept_miss();
    lookup_valid = 1'b1;
    lookup_pattern = 16'hF003;
    refill_done = 1'b1;
    next_cycle();
    lookup_valid = 1'b0;
    refill_done = 1'b0;
    check(!miss_valid && !refill_pending, "miss in the completion cycle raises nothing");
    step(16'hF003);
    check(miss_valid, "next lookup raises the request");
    accept_miss();

    // commit in the completion cycle: both touched, the commit last
    open_preload(16'hF004, error);
    preload_index = preload_slot;
    refill_index = refill_slot;
    dir_req = 1'b1;
    dir_op = OP_COMMIT;
    refill_done = 1'b1;
    refill_outcome = COMPLETE;
    next_cycle();
    refill_done = 1'b0;
    check(dir_ack && !dir_error, "commit completes in the refill completion cycle");
    next_cycle();
    dir_req = 1'b0;
    check(dut.older_than[refill_index][preload_index] == 1'b1, "commit ranks newer than the completion");

    // clear in the rejection cycle: the new REJECTED entry stays
    step(16'hF005);
    refill_index = refill_slot;
    accept_miss();
    dir_req = 1'b1;
    dir_op = OP_CLEAR;
    refill_done = 1'b1;
    refill_outcome = REJECT;
    next_cycle();
    refill_done = 1'b0;
    next_cycle();
    dir_req = 1'b0;
    expect_entry(refill_index, REJECTED, 16'hF005, "rejection in the clear cycle stays REJECTED");
  endtask

  task automatic test_miss_disabled();
    miss_enable = 1'b0;
    step(16'h6666);
    check(!miss_valid && !refill_pending, "no request while MISS_ENABLE is 0");
    miss_enable = 1'b1;
    step(16'h6666);
    check(miss_valid, "request once MISS_ENABLE is 1");
    accept_miss();
    finish_refill(COMPLETE);
  endtask

  // Random traffic on every input, checked cycle by cycle against the reference model.
  task automatic test_random(input int cycles);
    logic [15:0] pool [32];
    int refill_wait;
    int request_hold;

    foreach (pool[k]) begin
      pool[k] = 16'($urandom);
    end
    refill_wait = -1;
    request_hold = 0;
    repeat (cycles) begin
      if ($urandom_range(0, 999) == 0) begin
        apply_reset($urandom_range(1, 3));
        refill_wait = -1;
        request_hold = 0;
      end

      lookup_valid = $urandom_range(0, 3) == 0;
      lookup_pattern = pool[$urandom_range(0, 31)];
      miss_ready = $urandom_range(0, 2) == 0;
      if ($urandom_range(0, 199) == 0) begin
        miss_enable = !miss_enable;
      end

      refill_done = 1'b0;
      if (refill_requested && refill_wait < 0) begin
        refill_wait = $urandom_range(0, 6);
      end
      if (refill_wait == 0) begin
        refill_done = 1'b1;
        refill_outcome = 2'($urandom_range(0, 2));
        refill_wait = -1;
      end else if (refill_wait > 0) begin
        refill_wait--;
      end

      if (request_hold > 0) begin
        request_hold--;
        if (request_hold == 0) begin
          dir_req = 1'b0;
        end
      end else if (dir_req && dir_ack) begin
        request_hold = 1;
      end else if (!dir_req && $urandom_range(0, 3) == 0) begin
        dir_req = 1'b1;
        dir_op = 2'($urandom_range(0, 3));
        dir_slot = 5'($urandom_range(0, 22));
        dir_pattern = pool[$urandom_range(0, 31)];
      end

      next_cycle();
    end
    lookup_valid = 1'b0;
    miss_ready = 1'b0;
    refill_done = 1'b0;
    dir_req = 1'b0;
    miss_enable = 1'b1;
    next_cycle();
    next_cycle();
  endtask

  // SEQUENCE

  initial begin
    apply_reset(3);
    test_reset_state();
    test_miss_and_refill();

    apply_reset(2);
    test_lru_full();
    apply_reset(2);
    test_rejected_aging();
    apply_reset(2);
    test_two_out_of_range();
    apply_reset(2);
    test_wrong_length_abort();
    apply_reset(2);
    test_reset_drops_request();
    apply_reset(2);
    test_preload();
    apply_reset(2);
    test_preload_protects_read_slot();
    apply_reset(2);
    test_operation_meets_lookup();
    apply_reset(2);
    test_same_cycle_outcomes();
    apply_reset(2);
    test_miss_disabled();
    apply_reset(2);
    test_random(200000);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
