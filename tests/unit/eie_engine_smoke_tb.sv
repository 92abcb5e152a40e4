module eie_engine_smoke_tb;

  localparam int CLK_HALF = 625;
  localparam int HCLK_HALF = 1250;
  localparam int LATENCY_BOUND = 116;
  localparam int RESET_HCLK_CYCLES = 16;
  localparam int RECOMPUTE_LIMIT = 100000;
  localparam int TIMEOUT_CYCLES = 300000;
  localparam int STEPS = 4;
  localparam int STEP_WORDS = 16 + STEPS * 24;
  localparam int FILL_BEATS = 193;

  // REGISTER OFFSETS
  localparam logic [12:0] ID              = 13'h0000;
  localparam logic [12:0] STATUS          = 13'h0008;
  localparam logic [12:0] STEP_COUNT      = 13'h0010;
  localparam logic [12:0] STALE_COUNT     = 13'h0014;
  localparam logic [12:0] MISS_COUNT      = 13'h0018;
  localparam logic [12:0] LAST_SCALE      = 13'h0024;
  localparam logic [12:0] PRELOAD_PATTERN = 13'h0030;
  localparam logic [12:0] PRELOAD_COMMIT  = 13'h0034;
  localparam logic [12:0] WINDOW_SLOT     = 13'h0038;
  localparam logic [12:0] STATE_BASE      = 13'h0040;
  localparam logic [12:0] SLOT_BASE       = 13'h0100;
  localparam logic [12:0] WINDOW_BASE     = 13'h1000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #CLK_HALF clk = ~clk;
  always #HCLK_HALF hclk = ~hclk;

  // PINS
  logic         step_valid = 1'b0;
  logic         step_ready;
  logic [271:0] step_data = '0;
  logic         state_valid;
  logic         state_ready = 1'b1;
  logic [127:0] state_data;
  logic         state_last;
  logic         state_stale;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [63:0]  fill_data = '0;
  logic         fill_last = 1'b0;
  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [15:0]  miss_pattern;
  logic         ahb_hsel = 1'b0;
  logic [12:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [31:0]  scan_out;

  eie_engine u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .step_valid    (step_valid),
    .step_ready    (step_ready),
    .step_data     (step_data),
    .state_valid   (state_valid),
    .state_ready   (state_ready),
    .state_data    (state_data),
    .state_last    (state_last),
    .state_stale   (state_stale),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_last     (fill_last),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_pattern  (miss_pattern),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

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
  localparam int RANDOM_3 = 0;
  localparam int BUCK = 1;

  logic [31:0] matrices [2 * 384];
  logic [31:0] steps [2 * STEP_WORDS];
  logic [63:0] buck_fill [FILL_BEATS];
  string       cases;
  string       names [2] = '{"random_3", "buck"};

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/recompute";
    end
    for (int number = 0; number < 2; number++) begin
      $readmemh({cases, "/", names[number], ".expect.hex"}, matrices, number * 384, number * 384 + 383);
      $readmemh({cases, "/", names[number], ".steps.hex"}, steps, number * STEP_WORDS,
                number * STEP_WORDS + STEP_WORDS - 1);
    end
    $readmemh({cases, "/buck.fill.hex"}, buck_fill);
  end

  function automatic logic [31:0] steps_word(input int number, input int index);
    return steps[number * STEP_WORDS + index];
  endfunction

  // AHB MASTER
  // One transfer at a time, driven and sampled at the falling edge of hclk.
  task automatic ahb_transfer(input bit write, input logic [12:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [12:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    ahb_transfer(1'b1, address, wdata, rdata, error);
    check(!error, $sformatf("AHB write to %h answered OKAY", address));
  endtask

  task automatic ahb_read(input logic [12:0] address, output logic [31:0] rdata);
    bit error;
    ahb_transfer(1'b0, address, 32'd0, rdata, error);
    check(!error, $sformatf("AHB read of %h answered OKAY", address));
  endtask

  // STEP DRIVER
  logic [271:0] step_queue [$];
  int           accept_cycle [$];
  bit           step_taken = 1'b0;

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
    end
  end

  // STATE MONITOR
  logic [512:0] expect_queue [$];
  int           beat = 0;
  int           steps_done = 0;
  int           steps_queued = 0;
  int           latency_max = 0;
  int           latency_min = 1000;
  bit           unknown_seen = 1'b0;

  always @(negedge clk) begin
    logic [512:0] expected;
    int           latency;

    if (rst_n && hresetn && cycle > 8) begin
      if (^{step_ready, state_valid, fill_ready, miss_valid} === 1'bx) begin
        unknown_seen = 1'b1;
      end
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
          if (!expected[512]) begin
            latency_max = latency > latency_max ? latency : latency_max;
            latency_min = latency < latency_min ? latency : latency_min;
          end
          check(latency <= LATENCY_BOUND, $sformatf("step %0d latency %0d within bound", steps_done, latency));
          void'(expect_queue.pop_front());
          steps_done++;
          beat = 0;
        end else begin
          beat++;
        end
      end
    end
  end

  task automatic queue_step(input logic [15:0] pattern, input int number, input int step,
                            input bit stale, input logic [511:0] states);
    logic [271:0] data;
    data[15:0] = pattern;
    for (int source = 0; source < 8; source++) begin
      data[16 + source * 32 +: 32] = steps_word(number, 16 + step * 24 + source);
    end
    step_queue.push_back(data);
    expect_queue.push_back({stale, states});
    steps_queued++;
  endtask

  // With +corrupt one expected bit is flipped, so the bench must fail.
  task automatic queue_case(input logic [15:0] pattern, input int number);
    logic [511:0] states;
    for (int step = 0; step < STEPS; step++) begin
      for (int state = 0; state < 16; state++) begin
        states[state * 32 +: 32] = steps_word(number, 16 + step * 24 + 8 + state);
      end
      if ($test$plusargs("corrupt") && step == 0) begin
        states[2 * 32] = !states[2 * 32];
      end
      queue_step(pattern, number, step, 1'b0, states);
    end
  endtask

  task automatic wait_steps();
    while (steps_done < steps_queued) begin
      @(negedge clk);
    end
  endtask

  task automatic load_states(input int number);
    logic [31:0] value;
    for (int state = 0; state < 16; state++) begin
      ahb_write(STATE_BASE + 13'(4 * state), steps_word(number, state));
    end
    ahb_read(STATE_BASE + 13'(4 * 9), value);
    check(value === steps_word(number, 9), "state 9 reads back over AHB");
  endtask

  // TESTS
  initial begin
    logic [31:0]  value;
    logic [511:0] states;
    int           preload_slot;
    int           fill_end_cycle;
    int           live_cycle;
    int           groups;

    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    ahb_read(ID, value);
    check(value === 32'h45494501, "ID register");
    check(scan_out === '0, "scan outputs tied low");

    // Preload random_3 through the window
    $display("cycle %0d: preload over AHB", cycle);
    ahb_write(PRELOAD_PATTERN, 32'h1003);
    preload_slot = -1;
    for (int slot = 0; slot < 21; slot++) begin
      ahb_read(SLOT_BASE + 13'(4 * slot), value);
      if (value[18:16] == 3'd3 && value[15:0] == 16'h1003) begin
        preload_slot = slot;
      end
    end
    check(preload_slot >= 0, "preload opened a slot");
    ahb_write(WINDOW_SLOT, 32'(preload_slot));
    for (int index = 0; index < 384; index++) begin
      ahb_write(WINDOW_BASE + 13'(4 * index), matrices[RANDOM_3 * 384 + index]);
    end
    ahb_read(WINDOW_BASE + 13'(4 * 383), value);
    check(value === matrices[RANDOM_3 * 384 + 383], "window reads back the last value");
    ahb_write(PRELOAD_COMMIT, 32'd0);
    ahb_read(SLOT_BASE + 13'(4 * preload_slot), value);
    check(value[18:0] === {3'd1, 16'h1003}, "preloaded slot is LIVE");

    // Computed steps
    $display("cycle %0d: random_3 steps", cycle);
    load_states(RANDOM_3);
    queue_case(16'h1003, RANDOM_3);
    wait_steps();
    ahb_read(STATE_BASE + 13'(4 * 15), value);
    check(value === steps_word(RANDOM_3, 16 + 3 * 24 + 8 + 15), "state 15 after the steps reads over AHB");

    // Miss on buck, answered by its fill
    $display("cycle %0d: buck miss and recompute", cycle);
    load_states(BUCK);
    for (int state = 0; state < 16; state++) begin
      states[state * 32 +: 32] = steps_word(BUCK, state);
    end
    queue_step(16'h0001, BUCK, 0, 1'b1, states);
    wait_steps();
    while (!miss_valid) begin
      @(negedge clk);
    end
    check(miss_pattern === 16'h0001, "miss request carries the stale pattern");
    miss_ready = 1'b1;
    @(negedge clk);
    miss_ready = 1'b0;
    for (int number = 0; number < FILL_BEATS; number++) begin
      fill_valid = 1'b1;
      fill_data = buck_fill[number];
      fill_last = number == FILL_BEATS - 1;
      @(negedge clk);
      while (!fill_ready) begin
        @(negedge clk);
      end
    end
    fill_valid = 1'b0;
    fill_last = 1'b0;
    fill_end_cycle = cycle;

    // Computed random_3 steps keep the lanes busy while buck is recomputed
    value = 32'd1;
    groups = 0;
    while (value[0] && cycle < fill_end_cycle + RECOMPUTE_LIMIT) begin
      load_states(RANDOM_3);
      queue_case(16'h1003, RANDOM_3);
      wait_steps();
      groups++;
      ahb_read(STATUS, value);
    end
    live_cycle = cycle;
    check(!value[0], "refill completes");
    check(groups > 1, "steps ran during the recompute");
    $display("recompute of buck: done within %0d cycles of the fill's last beat, %0d steps ran meanwhile",
             live_cycle - fill_end_cycle, groups * STEPS);
    ahb_read(LAST_SCALE, value);
    $display("buck scale %0d", value);

    // Steps on the recomputed slot
    $display("cycle %0d: buck steps on the recomputed slot", cycle);
    load_states(BUCK);
    queue_case(16'h0001, BUCK);
    wait_steps();

    // Counters
    ahb_read(STEP_COUNT, value);
    check(value === 32'(9 + groups * STEPS), $sformatf("STEP_COUNT %0d", value));
    ahb_read(STALE_COUNT, value);
    check(value === 32'd1, $sformatf("STALE_COUNT %0d", value));
    ahb_read(MISS_COUNT, value);
    check(value === 32'd1, $sformatf("MISS_COUNT %0d", value));

    check(!unknown_seen, "handshake outputs known after reset");
    $display("step latency: %0d to %0d cycles, bound %0d", latency_min, latency_max, LATENCY_BOUND);
    finish();
  end

  initial begin
    wait (cycle == TIMEOUT_CYCLES);
    check(1'b0, $sformatf("timeout with %0d of %0d steps done", steps_done, steps_queued));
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
