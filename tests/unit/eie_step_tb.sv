module eie_step_tb;

  localparam int HALF_PERIOD = 5;
  localparam int LATENCY_BOUND = 116;
  localparam int PLANNED_LATENCY = 106;
  localparam int TIMEOUT_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #HALF_PERIOD clk = ~clk;

  // DUT SIGNALS
  logic         step_valid = 1'b0;
  logic         step_ready;
  logic [271:0] step_data = '0;
  logic         state_valid;
  logic         state_ready = 1'b1;
  logic [127:0] state_data;
  logic         state_last;
  logic         state_stale;

  logic         lookup_valid;
  logic [15:0]  lookup_pattern;
  logic         lookup_done;
  logic         lookup_hit;
  logic [4:0]   lookup_slot;

  logic [3:0]   read_valid;
  logic [4:0]   read_slot;
  logic [23:0]  read_word;
  logic [255:0] read_data;
  logic [3:0]   write_valid = '0;
  logic [4:0]   write_slot = '0;
  logic [23:0]  write_word = '0;
  logic [255:0] write_data = '0;
  logic [3:0]   write_ready;
  logic         cache_req = 1'b0;
  logic         cache_write = 1'b0;
  logic [4:0]   cache_slot = '0;
  logic [8:0]   cache_index = '0;
  logic [31:0]  cache_wdata = '0;
  logic         cache_ack;
  logic [31:0]  cache_rdata;

  logic         source_write;
  logic [255:0] source_data;
  logic [4:0]   vector_index;
  logic [31:0]  vector_value;
  logic         state_write;
  logic [1:0]   state_write_beat;
  logic [127:0] state_write_data;
  logic [511:0] state_all;
  logic         rf_req = 1'b0;
  logic         rf_write = 1'b0;
  logic [4:0]   rf_index = '0;
  logic [31:0]  rf_wdata = '0;
  logic         rf_ack;
  logic [31:0]  rf_rdata;

  logic [3:0]   step_issue;
  logic [127:0] step_a;
  logic [31:0]  step_b;
  logic [1:0]   step_slot;
  logic         step_first;
  logic [3:0]   seq_issue = '0;
  logic [127:0] seq_a = '0;
  logic [127:0] seq_b = '0;
  logic [31:0]  seq_addend = '0;
  logic [3:0]   result_valid;
  logic [127:0] result_value;
  logic [3:0]   result_owner;
  logic [7:0]   result_slot;
  logic [63:0]  result_tag;

  logic         step_lane_hold;
  logic         step_busy;
  logic         event_step;
  logic         event_stale;

  // UNITS UNDER TEST
  eie_step u_step (
    .clk              (clk),
    .rst              (rst),
    .step_valid       (step_valid),
    .step_ready       (step_ready),
    .step_data        (step_data),
    .state_valid      (state_valid),
    .state_ready      (state_ready),
    .state_data       (state_data),
    .state_last       (state_last),
    .state_stale      (state_stale),
    .lookup_valid     (lookup_valid),
    .lookup_pattern   (lookup_pattern),
    .lookup_done      (lookup_done),
    .lookup_hit       (lookup_hit),
    .lookup_slot      (lookup_slot),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_word        (read_word),
    .read_data        (read_data),
    .source_write     (source_write),
    .source_data      (source_data),
    .vector_index     (vector_index),
    .vector_value     (vector_value),
    .state_write      (state_write),
    .state_write_beat (state_write_beat),
    .state_write_data (state_write_data),
    .state_all        (state_all),
    .step_issue       (step_issue),
    .step_a           (step_a),
    .step_b           (step_b),
    .step_slot        (step_slot),
    .step_first       (step_first),
    .result_valid     (result_valid),
    .result_value     (result_value),
    .result_owner     (result_owner),
    .result_slot      (result_slot),
    .step_lane_hold   (step_lane_hold),
    .step_busy        (step_busy),
    .event_step       (event_step),
    .event_stale      (event_stale)
  );

  eie_cache u_cache (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_word   (read_word),
    .read_data   (read_data),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_word  (write_word),
    .write_data  (write_data),
    .write_ready (write_ready),
    .cache_req   (cache_req),
    .cache_write (cache_write),
    .cache_slot  (cache_slot),
    .cache_index (cache_index),
    .cache_wdata (cache_wdata),
    .cache_ack   (cache_ack),
    .cache_rdata (cache_rdata)
  );

  eie_regfile u_regfile (
    .clk              (clk),
    .rst              (rst),
    .step_busy        (step_busy),
    .source_write     (source_write),
    .source_data      (source_data),
    .vector_index     (vector_index),
    .vector_value     (vector_value),
    .state_write      (state_write),
    .state_write_beat (state_write_beat),
    .state_write_data (state_write_data),
    .state_all        (state_all),
    .rf_req           (rf_req),
    .rf_write         (rf_write),
    .rf_index         (rf_index),
    .rf_wdata         (rf_wdata),
    .rf_ack           (rf_ack),
    .rf_rdata         (rf_rdata)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    eie_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (1'b0),
      .step_issue   (step_issue[lane]),
      .step_a       (step_a[lane * 32 +: 32]),
      .step_b       (step_b),
      .step_slot    (step_slot),
      .step_first   (step_first),
      .seq_issue    (seq_issue[lane]),
      .seq_a        (seq_a[lane * 32 +: 32]),
      .seq_b        (seq_b[lane * 32 +: 32]),
      .seq_slot     (2'(lane)),
      .seq_external (1'b1),
      .seq_addend   (seq_addend),
      .seq_tag      (16'h5eed),
      .result_valid (result_valid[lane]),
      .result_value (result_value[lane * 32 +: 32]),
      .result_owner (result_owner[lane]),
      .result_slot  (result_slot[lane * 2 +: 2]),
      .result_tag   (result_tag[lane * 16 +: 16])
    );
  end

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // CASE VECTORS
  // Each case has its [Phi | Gamma] by value index, and a steps file with the
  // initial states, then per step the eight sources and the sixteen expected states.
  localparam int STEPS = 4;
  localparam int STEP_WORDS = 16 + STEPS * 24;

  localparam int RANDOM_3 = 0;
  localparam int RANDOM_4 = 1;
  localparam int BUCK = 2;

  logic [31:0] matrices [3 * 384];
  logic [31:0] steps [3 * STEP_WORDS];
  string       cases;
  string       names [3] = '{"random_3", "random_4", "buck"};

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/recompute";
    end
    for (int number = 0; number < 3; number++) begin
      $readmemh({cases, "/", names[number], ".expect.hex"}, matrices, number * 384, number * 384 + 383);
      $readmemh({cases, "/", names[number], ".steps.hex"}, steps, number * STEP_WORDS,
                number * STEP_WORDS + STEP_WORDS - 1);
    end
  end

  function automatic logic [31:0] matrix_value(input int number, input int index);
    return matrices[number * 384 + index];
  endfunction

  function automatic logic [31:0] steps_word(input int number, input int index);
    return steps[number * STEP_WORDS + index];
  endfunction

  // DIRECTORY MODEL
  // Lookups answer in the cycle after the request, as the directory does.
  logic [15:0] directory_pattern [4];
  logic [4:0]  directory_slot [4];
  logic [3:0]  directory_live = '0;

  always @(posedge clk) begin
    lookup_done <= lookup_valid & !rst;
    lookup_hit <= 1'b0;
    lookup_slot <= 5'd31;
    for (int entry = 0; entry < 4; entry++) begin
      if (directory_live[entry] && directory_pattern[entry] == lookup_pattern) begin
        lookup_hit <= 1'b1;
        lookup_slot <= directory_slot[entry];
      end
    end
  end

  // BACKGROUND RECOMPUTE LOAD
  // The lanes are kept busy with external-addend issues whenever the step leaves them.
  bit recompute_load = 1'b0;

  always @(negedge clk) begin
    seq_issue = {4{recompute_load & !step_lane_hold}};
    seq_a = {$urandom, $urandom, $urandom, $urandom};
    seq_b = {$urandom, $urandom, $urandom, $urandom};
    seq_addend = $urandom;
    if (|(seq_issue & step_issue)) begin
      check(1'b0, "step and recompute issue in the same cycle");
    end
  end

  // STEP DRIVER
  logic [271:0] step_queue [$];
  int           accept_cycle [$];
  bit           step_taken = 1'b0;
  int           last_accept_cycle = 0;

  always @(negedge clk) begin
    if (step_taken) begin
      step_valid = 1'b0;
      step_taken = 1'b0;
    end
    if (!step_valid && step_queue.size() != 0) begin
      step_data = step_queue.pop_front();
      step_valid = 1'b1;
    end
    if (step_valid && step_ready) begin
      step_taken = 1'b1;
      accept_cycle.push_back(cycle);
      last_accept_cycle = cycle;
    end
  end

  // STATE MONITOR
  // An expectation is the sixteen states with the stale flag on top.
  logic [512:0] expect_queue [$];
  bit           stall_beats = 1'b0;
  int           beat = 0;
  int           steps_done = 0;
  int           steps_queued = 0;
  int           last_beat_cycle = 0;
  int           latency_computed_max = 0;
  int           latency_computed_min = 1000;
  int           latency_stale_max = 0;
  bit           unknown_seen = 1'b0;

  always @(negedge clk) begin
    logic [512:0] expected;
    int           latency;

    state_ready = stall_beats ? (cycle % 5 != 0 && cycle % 13 > 3) : 1'b1;
    if (!rst && ^{state_valid, step_ready, step_lane_hold, lookup_valid, read_valid} === 1'bx) begin
      unknown_seen = 1'b1;
    end
    if (state_valid && state_ready) begin
      if (expect_queue.size() == 0) begin
        check(1'b0, "state beat without a step");
      end else begin
        expected = expect_queue[0];
        check(state_data === expected[beat * 128 +: 128],
              $sformatf("step %0d beat %0d states: got %h expected %h", steps_done, beat, state_data,
                        expected[beat * 128 +: 128]));
        check(state_last === (beat == 3), $sformatf("step %0d beat %0d state_last", steps_done, beat));
        check(state_stale === expected[512], $sformatf("step %0d beat %0d state_stale", steps_done, beat));
        if (beat == 3) begin
          latency = cycle - accept_cycle.pop_front();
          last_beat_cycle = cycle;
          if (expected[512]) begin
            latency_stale_max = latency > latency_stale_max ? latency : latency_stale_max;
          end else begin
            latency_computed_max = latency > latency_computed_max ? latency : latency_computed_max;
            latency_computed_min = latency < latency_computed_min ? latency : latency_computed_min;
          end
          check(latency <= LATENCY_BOUND, $sformatf("step %0d latency %0d within bound", steps_done, latency));
          if (!stall_beats) begin
            check(expected[512] || latency == PLANNED_LATENCY,
                  $sformatf("step %0d latency %0d is the planned %0d", steps_done, latency, PLANNED_LATENCY));
          end
          void'(expect_queue.pop_front());
          steps_done++;
          beat = 0;
        end else begin
          beat++;
        end
      end
    end
  end

  // REFILL WRITER
  // Writes a matrix into a slot through the refill port, each lane on its own,
  // while steps read other slots.
  bit          refill_start = 1'b0;
  bit          refill_finished = 1'b0;
  logic [4:0]  refill_target = '0;
  int          refill_case = 0;
  int          refill_refused = 0;

  function automatic logic [63:0] lane_word(input int number, input int lane, input int word);
    int column;
    int half;
    column = word / 2;
    half = word % 2;
    return {matrix_value(number, (lane + 8 * half + 4) * 24 + column),
            matrix_value(number, (lane + 8 * half) * 24 + column)};
  endfunction

  initial begin : refill_writer
    int next_word [4];
    forever begin
      wait (refill_start);
      refill_finished = 1'b0;
      next_word = '{0, 0, 0, 0};
      write_slot = refill_target;
      while (next_word[0] < 48 || next_word[1] < 48 || next_word[2] < 48 || next_word[3] < 48) begin
        @(negedge clk);
        for (int lane = 0; lane < 4; lane++) begin
          write_valid[lane] = next_word[lane] < 48 && $urandom_range(0, 3) != 0;
          write_word[lane * 6 +: 6] = 6'(next_word[lane]);
          write_data[lane * 64 +: 64] = lane_word(refill_case, lane, next_word[lane] % 48);
        end
        #1;
        for (int lane = 0; lane < 4; lane++) begin
          if (write_valid[lane] && write_ready[lane]) begin
            next_word[lane]++;
          end else if (write_valid[lane]) begin
            refill_refused++;
          end
        end
      end
      @(negedge clk);
      write_valid = '0;
      refill_start = 1'b0;
      refill_finished = 1'b1;
    end
  end

  // AHB-SIDE ACCESSES
  // Requests are held until the acknowledge, then dropped, as the AHB slave does.
  task automatic cache_access(input bit write, input logic [4:0] slot, input int index,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge clk);
    cache_req = 1'b1;
    cache_write = write;
    cache_slot = slot;
    cache_index = 9'(index);
    cache_wdata = wdata;
    do begin
      @(negedge clk);
    end while (!cache_ack);
    rdata = cache_rdata;
    @(posedge clk);
    #1;
    cache_req = 1'b0;
  endtask

  task automatic rf_access(input bit write, input int index, input logic [31:0] wdata,
                           output logic [31:0] rdata);
    @(negedge clk);
    rf_req = 1'b1;
    rf_write = write;
    rf_index = 5'(index);
    rf_wdata = wdata;
    do begin
      @(negedge clk);
    end while (!rf_ack);
    rdata = rf_rdata;
    @(posedge clk);
    #1;
    rf_req = 1'b0;
  endtask

  task automatic preload(input logic [4:0] slot, input int number);
    logic [31:0] value;
    for (int index = 0; index < 384; index++) begin
      cache_access(1'b1, slot, index, matrix_value(number, index), value);
    end
  endtask

  task automatic read_back(input logic [4:0] slot, input int number);
    logic [31:0] value;
    int          wrong;
    wrong = 0;
    for (int index = 0; index < 384; index++) begin
      cache_access(1'b0, slot, index, 32'd0, value);
      if (value !== matrix_value(number, index)) begin
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s read back from slot %0d, %0d of 384 wrong", names[number], slot, wrong));
  endtask

  task automatic load_states(input int number);
    logic [31:0] value;
    for (int index = 0; index < 16; index++) begin
      rf_access(1'b1, index, steps_word(number, index), value);
    end
    rf_access(1'b0, 7, 32'd0, value);
    check(value === steps_word(number, 7), "state 7 reads back");
  endtask

  // Queues the case's steps with their expected states.
  task automatic queue_case(input logic [15:0] pattern, input int number, input int corrupt);
    logic [271:0] data;
    logic [512:0] expected;
    for (int step = 0; step < STEPS; step++) begin
      data[15:0] = pattern;
      for (int source = 0; source < 8; source++) begin
        data[16 + source * 32 +: 32] = steps_word(number, 16 + step * 24 + source);
      end
      expected[512] = 1'b0;
      for (int state = 0; state < 16; state++) begin
        expected[state * 32 +: 32] = steps_word(number, 16 + step * 24 + 8 + state);
      end
      if (corrupt != 0 && step == 0) begin
        expected[5 * 32] = !expected[5 * 32];
      end
      step_queue.push_back(data);
      expect_queue.push_back(expected);
      steps_queued++;
    end
  endtask

  task automatic wait_steps();
    while (steps_done < steps_queued) begin
      @(negedge clk);
    end
  endtask

  function automatic logic [31:0] case_state(input int number, input int step, input int state);
    return steps_word(number, 16 + (step - 1) * 24 + 8 + state);
  endfunction

  // TESTS
  initial begin
    logic [31:0]  value;
    logic [271:0] data;
    logic [512:0] expected;
    logic [31:0]  stale_sources [8];
    int           corrupt;
    int           ack_cycle;
    int           release_cycle;

    corrupt = $test$plusargs("corrupt") ? 1 : 0;
    repeat (6) @(posedge clk);
    #1;
    rst = 1'b0;

    // Preload two slots over the AHB port and read them back
    $display("cycle %0d: preload over AHB", cycle);
    preload(5'd5, RANDOM_3);
    preload(5'd20, RANDOM_4);
    read_back(5'd5, RANDOM_3);
    read_back(5'd20, RANDOM_4);
    directory_pattern[0] = 16'h1003;
    directory_slot[0] = 5'd5;
    directory_pattern[1] = 16'h1004;
    directory_slot[1] = 5'd20;
    directory_live[1:0] = 2'b11;

    // Computed steps back to back with the lanes loaded by recompute issues
    $display("cycle %0d: random_3 steps, lanes shared", cycle);
    load_states(RANDOM_3);
    recompute_load = 1'b1;
    queue_case(16'h1003, RANDOM_3, corrupt);
    wait_steps();

    // Stalled beats, a concurrent refill and a register read held off by the step
    $display("cycle %0d: random_4 steps, stalled beats and refill writes", cycle);
    load_states(RANDOM_4);
    refill_target = 5'd9;
    refill_case = BUCK;
    refill_start = 1'b1;
    stall_beats = 1'b1;
    queue_case(16'h1004, RANDOM_4, 0);
    wait (step_busy);
    rf_access(1'b0, 3, 32'd0, value);
    ack_cycle = cycle;
    check(value === case_state(RANDOM_4, 1, 3), "state read during a step returns the new state");
    check(ack_cycle > last_beat_cycle && last_beat_cycle > 0, "state read waits for the step's last beat");
    wait_steps();
    stall_beats = 1'b0;

    // Stale step returns the held states and still writes its sources
    $display("cycle %0d: stale step", cycle);
    data[15:0] = 16'h7777;
    for (int source = 0; source < 8; source++) begin
      stale_sources[source] = $urandom;
      data[16 + source * 32 +: 32] = stale_sources[source];
    end
    expected[512] = 1'b1;
    for (int state = 0; state < 16; state++) begin
      expected[state * 32 +: 32] = case_state(RANDOM_4, STEPS, state);
    end
    step_queue.push_back(data);
    expect_queue.push_back(expected);
    steps_queued++;
    wait_steps();
    for (int source = 0; source < 8; source++) begin
      rf_access(1'b0, 16 + source, 32'd0, value);
      check(value === stale_sources[source], $sformatf("stale step wrote source %0d", source));
    end

    // Steps on the slot written through the refill port
    $display("cycle %0d: buck steps on the refilled slot", cycle);
    wait (refill_finished);
    directory_pattern[2] = 16'h0001;
    directory_slot[2] = 5'd9;
    directory_live[2] = 1'b1;
    load_states(BUCK);
    queue_case(16'h0001, BUCK, 0);
    wait_steps();
    read_back(5'd9, BUCK);

    $display("cycle %0d: core reset during a step", cycle);
    // Core reset in the middle of a step, with the next step waiting. The waiting
    // step is turned stale during the reset and must be taken in the first cycle after it.
    load_states(RANDOM_3);
    queue_case(16'h1003, RANDOM_3, 0);
    repeat (50) @(negedge clk);
    @(posedge clk);
    #1;
    rst = 1'b1;
    for (int reset_cycle = 0; reset_cycle < 16; reset_cycle++) begin
      @(negedge clk);
      check(!state_valid && !step_ready, "no handshake while in reset");
    end
    expect_queue.delete();
    accept_cycle.delete();
    step_queue.delete();
    beat = 0;
    step_data[15:0] = 16'h7777;
    expect_queue.push_back({1'b1, 512'd0});
    steps_done = 0;
    steps_queued = 1;
    @(posedge clk);
    #1;
    rst = 1'b0;
    release_cycle = cycle;
    wait_steps();
    check(last_accept_cycle == release_cycle, "step taken in the first cycle after a core reset");
    rf_access(1'b0, 16, 32'd0, value);
    check(value === step_data[47:16], "step after a core reset wrote its sources");
    load_states(RANDOM_3);
    queue_case(16'h1003, RANDOM_3, 0);
    wait_steps();

    recompute_load = 1'b0;
    check(!unknown_seen, "control outputs known outside reset");
    $display("refill writes refused behind step reads: %0d", refill_refused);
    $display("step latency: computed %0d to %0d cycles, stale at most %0d, bound %0d",
             latency_computed_min, latency_computed_max, latency_stale_max, LATENCY_BOUND);
    finish();
  end

  initial begin
    wait (cycle == TIMEOUT_CYCLES);
    check(1'b0, $sformatf("timeout with %0d steps done, %0d queued, refill %0b", steps_done, step_queue.size(),
                          refill_finished));
    finish();
  end

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $stop(0);
    end
    $finish(0);
  endtask

endmodule
