// Unit testbench of the recompute: sequencer, scratch and four real lanes against model vectors.
module eie_sequencer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PERIOD = 200;
  localparam int TIMEOUT = 60000;

  logic clk = 1'b0;
  logic rst;
  logic scan_en = 1'b0;

  always #0.625 clk = !clk;

  // DUT SIGNALS
  logic         fill_valid;
  logic [63:0]  fill_data;
  logic         fill_last;
  logic         fill_ready;
  logic         refill_pending;
  logic [15:0]  refill_pattern;
  logic [4:0]   refill_slot;
  logic         refill_requested;
  logic         refill_done;
  logic [1:0]   refill_outcome;
  logic         step_lane_hold;
  logic [3:0]   seq_issue;
  logic [127:0] seq_a;
  logic [127:0] seq_b;
  logic [7:0]   seq_slot;
  logic [3:0]   seq_external;
  logic [127:0] seq_addend;
  logic [63:0]  seq_tag;
  logic [3:0]   result_valid;
  logic [127:0] result_value;
  logic [3:0]   result_owner;
  logic [7:0]   result_slot;
  logic [63:0]  result_tag;
  logic [3:0]   write_valid;
  logic [4:0]   write_slot;
  logic [23:0]  write_word;
  logic [255:0] write_data;
  logic [3:0]   write_ready;
  logic         busy;
  logic [2:0]   last_scale;
  logic         event_fill_discard;
  logic         event_reject;
  logic [5:0]   scratch_enable;
  logic [5:0]   scratch_write;
  logic [47:0]  scratch_address;
  logic [383:0] scratch_wdata;
  logic [383:0] scratch_rdata;

  logic         step_issue;
  logic [31:0]  step_a;
  logic [31:0]  step_b;
  logic [1:0]   step_slot;
  logic         step_first;

  assign fill_ready = !rst;

  eie_sequencer u_sequencer (.*);

  eie_scratch u_scratch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .scratch_enable  (scratch_enable),
    .scratch_write   (scratch_write),
    .scratch_address (scratch_address),
    .scratch_wdata   (scratch_wdata),
    .scratch_rdata   (scratch_rdata)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    eie_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (1'b0),
      .step_issue   (step_issue),
      .step_a       (step_a ^ lane),
      .step_b       (step_b),
      .step_slot    (step_slot),
      .step_first   (step_first),
      .seq_issue    (seq_issue[lane]),
      .seq_a        (seq_a[lane * 32 +: 32]),
      .seq_b        (seq_b[lane * 32 +: 32]),
      .seq_slot     (seq_slot[lane * 2 +: 2]),
      .seq_external (seq_external[lane]),
      .seq_addend   (seq_addend[lane * 32 +: 32]),
      .seq_tag      (seq_tag[lane * 16 +: 16]),
      .result_valid (result_valid[lane]),
      .result_value (result_value[lane * 32 +: 32]),
      .result_owner (result_owner[lane]),
      .result_slot  (result_slot[lane * 2 +: 2]),
      .result_tag   (result_tag[lane * 16 +: 16])
    );
  end

  // SCORE
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // STEP MODEL
  // A computed step every 200 cycles: hold in cycles 1 to 101, issue in 6 to 101, and cache reads
  // of word w in cycle 2 + 2w, which refuse a refill write to the same macro of the lane.
  bit steps_wanted = 0;
  bit steps_on = 0;
  int step_cycle = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    step_cycle <= (step_cycle == PERIOD - 1) ? 0 : step_cycle + 1;
    if (step_cycle == PERIOD - 1) begin
      steps_on <= steps_wanted;
    end
  end

  // Every other step is stale when stale_steps is set: its hold falls in cycle 3 and it issues
  // nothing, as after a missed lookup.
  bit  stale_steps = 0;
  bit  refuse_writes = 0;
  bit  stale_now = 0;
  logic [3:0] refusal;

  always @(posedge clk) begin
    if (step_cycle == PERIOD - 1) begin
      stale_now <= stale_steps && !stale_now;
    end
    refusal <= refuse_writes ? 4'($urandom) : 4'h0;
  end

  assign step_lane_hold = steps_on && step_cycle >= 1 && step_cycle <= (stale_now ? 2 : 101);
  assign step_issue = steps_on && !stale_now && step_cycle >= 6 && step_cycle <= 101;
  assign step_slot = 2'((step_cycle - 6) % 4);
  assign step_first = step_cycle < 10;
  assign step_a = 32'h3f000000 + 32'(step_cycle);
  assign step_b = 32'h3e800000;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic reading;
      reading = steps_on && !stale_now && step_cycle >= 2 && step_cycle <= 96 && step_cycle % 2 == 0;
      write_ready[lane] = !(reading && write_word[lane * 6 +: 2] == 2'(((step_cycle - 2) / 2) % 4)) &&
                          !refusal[lane];
    end
  end

  // CACHE MODEL
  logic [63:0] cache_word [4][48];
  int          cache_count [4][48];
  int          writes_after_done;
  bit          done_seen;

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (write_valid[lane] && write_ready[lane]) begin
        int word;
        word = int'(write_word[lane * 6 +: 6]);
        cache_word[lane][word] <= write_data[lane * 64 +: 64];
        cache_count[lane][word] <= cache_count[lane][word] + 1;
        if (done_seen) begin
          writes_after_done <= writes_after_done + 1;
        end
      end
    end
  end

  task automatic clear_cache();
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < 48; word++) begin
        cache_count[lane][word] = 0;
        cache_word[lane][word] = '0;
      end
    end
    writes_after_done = 0;
    done_seen = 0;
  endtask

  // EVENT COUNTS
  int discards;
  int rejects;
  int dones;

  always @(posedge clk) begin
    if (!rst) begin
      discards <= discards + int'(event_fill_discard);
      rejects <= rejects + int'(event_reject);
      dones <= dones + int'(refill_done);
    end
  end

  // LANE USE
  // Each operation keeps the phase its loop counters were in when it was built, and carries it
  // to its issue cycle. A cycle counts for the phase of the last operation issued.
  longint lane_issues;
  longint idle_lane_cycles;
  longint phase_cycles [16];
  longint phase_issues [16];
  int     phase_key;
  int     held_key;
  int     issue_key [1:4];
  bit     issue_pipe [1:4];
  int     current_key;
  bit     counting;

  always @(posedge clk) begin
    if (u_sequencer.state == u_sequencer.IDLE) begin
      counting <= 1'b0;
    end else if (fill_valid && fill_ready && fill_last) begin
      counting <= 1'b1;
    end
  end

  always_comb begin
    if (int'(u_sequencer.u_schedule.phase) == 2) begin
      phase_key = (int'(u_sequencer.u_schedule.product) == 4) ? 13 : 9 + int'(u_sequencer.u_schedule.product);
    end else begin
      phase_key = int'(u_sequencer.u_schedule.phase);
    end
  end

  always @(posedge clk) begin
    if (u_sequencer.u_schedule.load) begin
      held_key <= phase_key;
    end
    issue_pipe[1] <= u_sequencer.u_schedule.issue;
    issue_key[1] <= u_sequencer.u_schedule.chain_go ? 7 : held_key;
    for (int stage = 2; stage <= 4; stage++) begin
      issue_pipe[stage] <= issue_pipe[stage - 1];
      issue_key[stage] <= issue_key[stage - 1];
    end
  end

  always @(posedge clk) begin
    automatic int key = issue_pipe[4] ? issue_key[4] : current_key;
    if (u_sequencer.state == u_sequencer.IDLE) begin
      current_key <= 1;
    end else if (issue_pipe[4]) begin
      current_key <= issue_key[4];
    end
    if (counting && u_sequencer.state != u_sequencer.IDLE) begin
      lane_issues <= lane_issues + longint'($countones(seq_issue));
      idle_lane_cycles <= idle_lane_cycles + (step_issue ? 0 : 4);
      phase_cycles[key] <= phase_cycles[key] + 1;
      phase_issues[key] <= phase_issues[key] + longint'($countones(seq_issue));
    end
  end

  // VECTORS
  string       case_dir;
  logic [63:0] beats [0:192];
  logic [31:0] expected [0:383];
  string       meta_outcome;
  int          meta_scale;
  logic [15:0] meta_pattern;

  task automatic load_case(input string name);
    int    file;
    string line;
    string key;
    string value;
    for (int index = 0; index < 193; index++) begin
      beats[index] = 'x;
    end
    for (int index = 0; index < 384; index++) begin
      expected[index] = 'x;
    end
    $readmemh({case_dir, "/", name, ".fill.hex"}, beats);
    file = $fopen({case_dir, "/", name, ".meta"}, "r");
    check(file != 0, {name, " meta file"});
    meta_outcome = "";
    while (file != 0 && !$feof(file)) begin
      if ($fgets(line, file) > 0 && $sscanf(line, "%s %s", key, value) == 2) begin
        if (key == "pattern") begin
          meta_pattern = 16'(value.atohex());
        end else if (key == "outcome") begin
          meta_outcome = value;
        end else if (key == "scale") begin
          meta_scale = value.atoi();
        end
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
    if (meta_outcome == "complete") begin
      $readmemh({case_dir, "/", name, ".expect.hex"}, expected);
    end
  endtask

  // FILL DRIVER
  // Stimulus changes on the falling edge, away from the gated clocks. length is the number of
  // data beats sent, and last_beat the data beat that carries fill_last (-1 for the header).
  longint last_fill_cycle;

  always @(posedge clk) begin
    if (fill_valid && fill_ready && fill_last) begin
      last_fill_cycle <= cycle;
    end
  end

  task automatic send_fill(input logic [15:0] pattern, input int length, input int last_beat);
    @(negedge clk);
    fill_valid = 1'b1;
    fill_data = {48'd0, pattern};
    fill_last = last_beat == -1;
    for (int beat = 0; beat < length && last_beat != -1; beat++) begin
      @(negedge clk);
      fill_data = beats[1 + (beat % 192)];
      fill_last = beat == last_beat;
      if (beat == last_beat) begin
        break;
      end
    end
    @(negedge clk);
    fill_valid = 1'b0;
    fill_last = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_done(output bit seen, output longint at);
    seen = 0;
    at = 0;
    for (int count = 0; count < TIMEOUT; count++) begin
      @(negedge clk);
      if (refill_done) begin
        seen = 1;
        at = cycle;
        done_seen = 1;
        break;
      end
    end
  endtask

  // CACHE COMPARISON
  task automatic compare_cache(input string name);
    int mismatches;
    int missing;
    mismatches = 0;
    missing = 0;
    for (int index = 0; index < 384; index++) begin
      int row;
      int column;
      int lane;
      int row_slot;
      int word;
      logic [31:0] value;
      row = index / 24;
      column = index % 24;
      lane = row % 4;
      row_slot = row / 4;
      word = 2 * column + row_slot / 2;
      value = (row_slot % 2 == 1) ? cache_word[lane][word][63:32] : cache_word[lane][word][31:0];
      if (cache_count[lane][word] != 1) begin
        missing++;
      end else if (value !== expected[index]) begin
        if (mismatches < 4) begin
          $display("  %s value %0d (row %0d column %0d): got %08x expected %08x", name, index, row, column,
                   value, expected[index]);
        end
        mismatches++;
      end
    end
    check(missing == 0, $sformatf("%s every cache word written once (%0d not)", name, missing));
    check(mismatches == 0, $sformatf("%s Phi and Gamma bit exact (%0d differ)", name, mismatches));
  endtask

  // CASE RUNS
  bit    report_phases = 0;
  string phase_name [16] = '{"decision", "scale", "", "Wa", "V", "G", "prologue", "Gauss-Jordan", "drain",
                             "M2", "M4", "M6", "U", "squarings", "", ""};

  task automatic run_case(input string name, input bit with_steps, output longint cycles);
    bit     seen;
    longint done_cycle;
    int     discards_before;
    int     rejects_before;
    load_case(name);
    clear_cache();
    for (int index = 0; index < 16; index++) begin
      phase_cycles[index] = 0;
      phase_issues[index] = 0;
    end
    lane_issues = 0;
    idle_lane_cycles = 0;
    discards_before = discards;
    rejects_before = rejects;
    refill_pattern = meta_pattern;
    refill_slot = 5'd7;
    refill_pending = 1'b1;
    refill_requested = 1'b1;
    steps_wanted = with_steps;
    idle(1 + ($urandom % 37));
    send_fill(meta_pattern, 192, 191);
    wait_done(seen, done_cycle);
    cycles = done_cycle - last_fill_cycle;
    check(seen, {name, " refill done"});
    if (meta_outcome == "complete") begin
      check(refill_outcome == 2'd0, {name, " outcome complete"});
      check(write_slot == 5'd7, {name, " refill slot"});
      idle(4);
      compare_cache(name);
      check(writes_after_done == 0, {name, " no cache write after refill done"});
      check(last_scale == 3'(meta_scale), {name, " last scale"});
    end else begin
      check(refill_outcome == 2'd1, {name, " outcome rejected"});
      idle(4);
      check(rejects == rejects_before + 1, {name, " reject counted"});
      check(last_scale == 3'd7, {name, " last scale reads 7"});
      check(cache_count[0][0] == 0, {name, " no cache write"});
    end
    check(discards == discards_before, {name, " not discarded"});
    check(!busy, {name, " idle afterwards"});
    refill_pending = 1'b0;
    steps_wanted = 0;
    $display("%-10s s=%0d %-9s %6d cycles, lane use %0d of %0d idle lane cycles", name, meta_scale, meta_outcome,
             cycles, lane_issues, idle_lane_cycles);
    if (report_phases) begin
      foreach (phase_cycles[index]) begin
        if (phase_cycles[index] != 0) begin
          $display("  %-13s %6d cycles %6d lane issues", phase_name[index], phase_cycles[index],
                   phase_issues[index]);
        end
      end
    end
  endtask

  // MALFORMED FILLS
  task automatic run_malformed();
    bit     seen;
    longint at;
    int     discards_before;
    int     dones_before;
    load_case("buck");
    clear_cache();
    refill_pattern = meta_pattern;
    refill_slot = 5'd3;
    refill_pending = 1'b1;
    refill_requested = 1'b1;
    dones_before = dones;

    // early fill_last on data beat 100
    discards_before = discards;
    send_fill(meta_pattern, 192, 100);
    wait_done(seen, at);
    check(seen && refill_outcome == 2'd2, "early last aborts the refill");
    idle(3);
    check(discards == discards_before + 1, "early last counted as discarded");
    check(!busy, "early last leaves the sequencer idle");

    // fill_last missing on beat 193, fill runs on to beat 195
    discards_before = discards;
    send_fill(meta_pattern, 194, 193);
    idle(3);
    check(dones == dones_before + 2, "missing last aborts the refill");
    check(refill_outcome == 2'd2, "missing last outcome aborted");
    check(discards == discards_before + 1, "missing last counted as discarded");

    // header alone with fill_last
    discards_before = discards;
    send_fill(meta_pattern, 0, -1);
    idle(3);
    check(dones == dones_before + 3 && refill_outcome == 2'd2, "header with last aborts the refill");

    // pattern that no refill waits for
    discards_before = discards;
    send_fill(meta_pattern ^ 16'h0001, 192, 191);
    idle(8);
    check(dones == dones_before + 3, "unsolicited fill ends no refill");
    check(discards == discards_before + 1, "unsolicited fill discarded");
    check(!busy, "unsolicited fill leaves the sequencer idle");

    // fill before the miss handshake
    refill_requested = 1'b0;
    discards_before = discards;
    send_fill(meta_pattern, 192, 191);
    idle(8);
    check(dones == dones_before + 3 && discards == discards_before + 1, "fill before the miss handshake discarded");
    refill_requested = 1'b1;

    // a second fill while the first is being computed is discarded
    discards_before = discards;
    done_seen = 0;
    fork
      send_fill(meta_pattern, 192, 191);
      begin
        idle(250);
        send_fill(meta_pattern, 192, 191);
      end
    join
    wait_done(seen, at);
    check(seen && refill_outcome == 2'd0, "first fill completes");
    check(discards == discards_before + 1, "second fill during recompute discarded");
    compare_cache("buck after malformed fills");
    refill_pending = 1'b0;
    check(cache_count[0][0] == 1 && write_slot == 5'd3, "no write from aborted fills");
    check(writes_after_done == 0, "no write after done");
  endtask

  // RESET DURING A RECOMPUTE
  task automatic run_reset();
    bit     seen;
    longint at;
    load_case("s6");
    clear_cache();
    refill_pattern = meta_pattern;
    refill_slot = 5'd9;
    refill_pending = 1'b1;
    refill_requested = 1'b1;
    send_fill(meta_pattern, 192, 191);
    idle(6000);
    check(busy, "recompute running before reset");
    rst = 1'b1;
    idle(16);
    @(negedge clk);
    rst = 1'b0;
    idle(2);
    check(!busy && write_valid == 4'h0 && seq_issue == 4'h0 && !refill_done, "quiet after reset in a recompute");
    refill_pending = 1'b0;
    idle(20);
  endtask

  // SEQUENCE
  longint cycles;
  longint recompute_cycles;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/recompute";
    end
    fill_valid = 1'b0;
    fill_last = 1'b0;
    fill_data = '0;
    refill_pending = 1'b0;
    refill_pattern = '0;
    refill_slot = '0;
    refill_requested = 1'b0;
    discards = 0;
    rejects = 0;
    dones = 0;
    rst = 1'b1;
    idle(20);
    @(negedge clk);
    rst = 1'b0;
    idle(5);
    check(!busy && write_valid == 4'h0 && seq_issue == 4'h0 && !refill_done, "quiet after reset");

    // every model case once, a few of them under steps
    run_case("zero", 0, cycles);
    run_case("buck", 1, cycles);
    run_case("buck_off", 0, cycles);
    run_case("scalar_r1", 0, cycles);
    run_case("flush", 0, cycles);
    run_case("random_1", 0, cycles);
    run_case("random_2", 1, cycles);
    run_case("random_3", 0, cycles);
    run_case("random_4", 0, cycles);
    run_case("random_5", 1, cycles);
    run_case("norm34", 0, cycles);
    run_case("norm56", 0, cycles);
    run_case("norm65", 0, cycles);
    run_case("nonfinite", 1, cycles);
    run_case("range", 0, cycles);
    report_phases = 1;
    run_case("s6", 0, cycles);

    // the figure: six squarings with a computed step every 200 cycles
    run_case("s6", 1, recompute_cycles);
    report_phases = 0;
    check(recompute_cycles <= 40000, "s6 recompute within 40,000 cycles with steps");

    // stale steps release the lanes early, and the cache refuses writes at random
    stale_steps = 1;
    refuse_writes = 1;
    run_case("s6", 1, cycles);
    run_case("buck", 1, cycles);
    stale_steps = 0;
    run_case("zero", 0, cycles);
    refuse_writes = 0;

    run_malformed();
    run_reset();
    run_case("random_4", 1, cycles);

    $display("recompute_cycles %0d (s = 6, computed step every 200 cycles)", recompute_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(40ms);
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

