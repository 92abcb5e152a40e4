// Testbench for eie_lane with step and sequencer accumulation chains.
module eie_lane_tb;

  localparam int OPS = 96;                        // one block: four slots of 24 terms
  localparam int BLOCKS_MAX = 64;
  localparam int LATENCY = 4;

  logic        clk;
  logic        rst;
  logic        scan_en;
  logic        step_issue;
  logic [31:0] step_a;
  logic [31:0] step_b;
  logic [1:0]  step_slot;
  logic        step_first;
  logic        seq_issue;
  logic [31:0] seq_a;
  logic [31:0] seq_b;
  logic [1:0]  seq_slot;
  logic        seq_external;
  logic [31:0] seq_addend;
  logic [15:0] seq_tag;
  logic        result_valid;
  logic [31:0] result_value;
  logic        result_owner;
  logic [1:0]  result_slot;
  logic [15:0] result_tag;

  eie_lane #(.LANE(0)) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .step_issue   (step_issue),
    .step_a       (step_a),
    .step_b       (step_b),
    .step_slot    (step_slot),
    .step_first   (step_first),
    .seq_issue    (seq_issue),
    .seq_a        (seq_a),
    .seq_b        (seq_b),
    .seq_slot     (seq_slot),
    .seq_external (seq_external),
    .seq_addend   (seq_addend),
    .seq_tag      (seq_tag),
    .result_valid (result_valid),
    .result_value (result_value),
    .result_owner (result_owner),
    .result_slot  (result_slot),
    .result_tag   (result_tag)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // VECTORS
  logic [31:0] chains [BLOCKS_MAX * OPS * 4];
  int          blocks;
  int          step_blocks [$];

  function automatic logic [31:0] field(input int block, input int op, input int index);
    return chains[(block * OPS + op) * 4 + index];
  endfunction

  // EXPECTED RESULTS
  // Entry i holds what was issued i + 1 cycles ago.
  typedef struct packed {
    logic        valid;
    logic        owner;
    logic [1:0]  slot;
    logic [15:0] tag;
    logic [31:0] value;
    logic [31:0] a;
    logic [31:0] b;
  } expected_t;

  expected_t pending [LATENCY];
  int        passed;
  int        failed;
  int        now;

  task automatic report_failure(input string what, input expected_t entry);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s (issued %08h * %08h owner %0d slot %0d tag %0d, expected %08h;",
               now, what, entry.a, entry.b, entry.owner, entry.slot, entry.tag, entry.value);
      $display("     got valid %0d owner %0d slot %0d tag %0d value %08h)", result_valid,
               result_owner, result_slot, result_tag, result_value);
    end
  endtask

  task automatic check_result();
    expected_t entry;

    entry = pending[LATENCY - 1];
    if (!entry.valid) begin
      if (result_valid !== 1'b0) begin
        report_failure("result without an issue", entry);
      end
    end else if (result_valid !== 1'b1 || result_owner !== entry.owner || result_slot !== entry.slot
                 || (entry.owner && result_tag !== entry.tag) || result_value !== entry.value) begin
      report_failure("result mismatch", entry);
    end else begin
      passed++;
    end
  endtask

  // Called once per cycle at the falling edge, before the inputs change.
  task automatic next_cycle();
    @(negedge clk);
    now++;
    check_result();
    for (int i = LATENCY - 1; i > 0; i--) begin
      pending[i] = pending[i - 1];
    end
    pending[0] = '0;
    step_issue = 1'b0;
    seq_issue = 1'b0;
    step_a = $urandom;
    step_b = $urandom;
    step_slot = 2'($urandom);
    step_first = 1'($urandom);
    seq_a = $urandom;
    seq_b = $urandom;
    seq_slot = 2'($urandom);
    seq_external = 1'($urandom);
    seq_addend = $urandom;
    seq_tag = 16'($urandom);
  endtask

  // ISSUE
  task automatic issue_step(input int block, input int op);
    step_issue = 1'b1;
    step_a = field(block, op, 0);
    step_b = field(block, op, 1);
    step_slot = 2'(op % 4);
    step_first = op < 4;
    pending[0] = '{valid: 1'b1, owner: 1'b0, slot: 2'(op % 4), tag: 16'd0,
                   value: field(block, op, 3), a: step_a, b: step_b};
  endtask

  task automatic issue_sequencer(input int block, input int op);
    seq_issue = 1'b1;
    seq_a = field(block, op, 0);
    seq_b = field(block, op, 1);
    seq_slot = 2'(op % 4);
    seq_external = op < 4;
    seq_addend = field(block, op, 2);
    seq_tag = 16'(block * OPS + op);
    pending[0] = '{valid: 1'b1, owner: 1'b1, slot: 2'(op % 4), tag: seq_tag,
                   value: field(block, op, 3), a: seq_a, b: seq_b};
  endtask

  // SCHEDULER
  // The sequencer issues its blocks in order, at a random rate, and never reads a
  // slot whose last result is still in the pipeline. Steps take the lane at random
  // and run 96 issues back to back.
  task automatic run(input int sequencer_blocks [$], input int steps, input int step_percent,
                     input int sequencer_percent);
    int step_block;
    int step_op;
    int step_count;
    int sequencer_index;
    int sequencer_op;
    int last_issue [4];

    step_block = -1;
    step_op = 0;
    step_count = 0;
    sequencer_index = 0;
    sequencer_op = 0;
    for (int slot = 0; slot < 4; slot++) begin
      last_issue[slot] = -100;
    end

    while (step_block >= 0 || step_count < steps || sequencer_index < sequencer_blocks.size()) begin
      next_cycle();
      if (step_block < 0 && step_count < steps && $urandom_range(99) < step_percent) begin
        step_block = step_blocks[step_count % step_blocks.size()];
        step_op = 0;
        step_count++;
      end

      if (step_block >= 0) begin
        issue_step(step_block, step_op);
        step_op++;
        if (step_op == OPS) begin
          step_block = -1;
        end
      end else if (sequencer_index < sequencer_blocks.size()
                   && $urandom_range(99) < sequencer_percent) begin
        logic [1:0] slot;

        slot = 2'(sequencer_op % 4);
        if (sequencer_op < 4 || now - last_issue[slot] >= LATENCY) begin
          issue_sequencer(sequencer_blocks[sequencer_index], sequencer_op);
          last_issue[slot] = now;
          sequencer_op++;
          if (sequencer_op == OPS) begin
            sequencer_op = 0;
            sequencer_index++;
          end
        end
      end
    end
  endtask

  task automatic drain();
    for (int i = 0; i < LATENCY + 2; i++) begin
      next_cycle();
    end
  endtask

  // COVERAGE
  // Each case below must occur at least once for the run to pass.
  int lane_edges;
  int core_edges;
  int bypass_reads;
  int saved_reads;
  int step_result_same_slot;
  int preempted_results;

  always @(posedge dut.lane_clk) lane_edges <= lane_edges + 1;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (!rst && seq_issue && !seq_external) begin
      if (dut.bypass) begin
        bypass_reads <= bypass_reads + 1;
      end else begin
        saved_reads <= saved_reads + 1;
      end
      if (result_valid && !result_owner && result_slot == seq_slot) begin
        step_result_same_slot <= step_result_same_slot + 1;
      end
    end
    if (!rst && step_issue && result_valid && result_owner) begin
      preempted_results <= preempted_results + 1;
    end
  end

  task automatic check_covered(input string what, input int count);
    $display("%-40s %0d", what, count);
    if (count > 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s never occurred", what);
    end
  endtask

  // MAIN
  initial begin
    string path;
    int    all_blocks [$];
    int    idle_edges;

    if (!$value$plusargs("chains=%s", path)) begin
      path = "tests/cases/fma/lane_chains.hex";
    end
    for (int i = 0; i < BLOCKS_MAX * OPS * 4; i++) begin
      chains[i] = '1;
    end
    $readmemh(path, chains);
    blocks = 0;
    while (blocks < BLOCKS_MAX && chains[(blocks * OPS + OPS - 1) * 4 + 3] !== '1) begin
      blocks++;
    end

    // Blocks that start from +0 in every slot can run as steps.
    for (int block = 0; block < blocks; block++) begin
      all_blocks.push_back(block);
      if ((field(block, 0, 2) | field(block, 1, 2) | field(block, 2, 2) | field(block, 3, 2)) == 0) begin
        step_blocks.push_back(block);
      end
    end
    if (step_blocks.size() == 0 || blocks < 2) begin
      $display("too few chains read from %s", path);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    passed = 0;
    failed = 0;
    now = 0;
    lane_edges = 0;
    core_edges = 0;
    bypass_reads = 0;
    saved_reads = 0;
    step_result_same_slot = 0;
    preempted_results = 0;
    scan_en = 1'b0;
    for (int i = 0; i < LATENCY; i++) begin
      pending[i] = '0;
    end
    rst = 1'b1;
    repeat (4) next_cycle();
    rst = 1'b0;

    // STEPS ALONE
    run('{}, step_blocks.size(), 40, 0);
    drain();

    // SEQUENCER ALONE, WITH IDLE CYCLES
    run(all_blocks, 0, 0, 60);
    drain();

    // The clock must have stopped in the idle cycles just passed.
    idle_edges = lane_edges;
    repeat (8) next_cycle();
    if (lane_edges != idle_edges) begin
      failed++;
      $display("FAIL: lane clock ran for %0d edges while idle", lane_edges - idle_edges);
    end else begin
      passed++;
    end

    // RESET WITH WORK IN FLIGHT
    next_cycle();
    issue_sequencer(all_blocks[0], 0);
    next_cycle();
    issue_step(step_blocks[0], 1);
    next_cycle();
    rst = 1'b1;
    for (int i = 0; i < LATENCY; i++) begin
      pending[i] = '0;
    end
    next_cycle();
    rst = 1'b0;
    drain();

    // STEPS PREEMPTING THE SEQUENCER
    run(all_blocks, 3 * step_blocks.size(), 2, 80);
    drain();

    // BUSY SEQUENCER, EVERY CYCLE IT MAY
    run(all_blocks, step_blocks.size(), 1, 100);
    drain();

    check_covered("sums taken from the arriving result", bypass_reads);
    check_covered("sums taken from the saved sum", saved_reads);
    check_covered("step results beside a sequencer read", step_result_same_slot);
    check_covered("sequencer results during a step", preempted_results);
    $display("lane clock ran %0d of %0d cycles", lane_edges, core_edges);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule

// Behavioural model of the kit's clock gate cell, whose own model is not readable by Verilator.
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
