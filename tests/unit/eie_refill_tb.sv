module eie_refill_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 21;
  localparam int QUIET = 32;
  localparam int TIMEOUT = 30000;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LIVE = 3'd1;
  localparam logic [2:0] REFILL = 3'd2;
  localparam logic [2:0] REJECTED = 3'd4;

  localparam logic [1:0] COMPLETE = 2'd0;
  localparam logic [1:0] REJECT = 2'd1;
  localparam logic [1:0] ABORT = 2'd2;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_OPEN = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;

  localparam logic [15:0] OTHER_KEY = 16'h2c00;      // preloaded LIVE in slot 0

  logic clk = 1'b0;
  logic rst;
  logic scan_en = 1'b0;

  always #0.625 clk = !clk;

  // SEQUENCER SIGNALS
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

  // DIRECTORY SIGNALS
  logic         lookup_valid;
  logic [15:0]  lookup_pattern;
  logic         lookup_done;
  logic         lookup_hit;
  logic [4:0]   lookup_slot;
  logic         miss_valid;
  logic         miss_ready;
  logic [15:0]  miss_pattern;
  logic         event_miss_accepted;
  logic         preload_open;
  logic [4:0]   preload_slot;
  logic         dir_req;
  logic [1:0]   dir_op;
  logic [4:0]   dir_slot;
  logic [15:0]  dir_pattern;
  logic         dir_ack;
  logic         dir_error;
  logic [31:0]  dir_rdata;

  assign fill_ready = !rst;
  assign step_lane_hold = 1'b0;
  assign write_ready = 4'hf;

  eie_sequencer u_sequencer (.*);

  eie_directory u_directory (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .lookup_valid        (lookup_valid),
    .lookup_pattern      (lookup_pattern),
    .lookup_done         (lookup_done),
    .lookup_hit          (lookup_hit),
    .lookup_slot         (lookup_slot),
    .miss_enable         (1'b1),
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
      .step_issue   (1'b0),
      .step_a       (32'd0),
      .step_b       (32'd0),
      .step_slot    (2'd0),
      .step_first   (1'b0),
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
  int    passed = 0;
  int    failed = 0;
  string point;
  bit    point_missed;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      point_missed = 1'b1;
      $display("FAIL %s: %s", point, what);
    end
  endtask

  // MONITORS
  // Each process samples at the rising edge, so a registered signal is seen at the edge after
  // the one that set it. A transfer at edge n is seen with edge_count at n.
  longint      edge_count = 0;
  logic [63:0] cache_word [SLOTS][4][48];
  int          cache_count [SLOTS][4][48];
  longint      discard_edges [$];
  logic [1:0]  outcomes [$];
  int          orphan_outcomes;
  int          late_writes;
  int          busy_gaps;
  bit          tracking;
  int          key_slot;
  longint      first_header;
  longint      left_refill;        // edge at which the key's entry left REFILL

  always @(posedge clk) begin
    edge_count++;
    if (!rst) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_valid[lane] && write_ready[lane]) begin
          int word;
          word = int'(write_word[lane * 6 +: 6]);
          cache_word[write_slot][lane][word] = write_data[lane * 64 +: 64];
          cache_count[write_slot][lane][word]++;
          if (outcomes.size() != 0) begin
            late_writes++;
          end
        end
      end

      if (event_fill_discard) begin
        discard_edges.push_back(edge_count);
      end

      // The directory's outcome_needs_refill is repeated here, so a firing is counted even when a
      // raised error limit lets the run go on.
      if (refill_done) begin
        outcomes.push_back(refill_outcome);
        if (!(refill_pending && refill_requested)) begin
          orphan_outcomes++;
        end
      end

      if (tracking) begin
        if (u_directory.entry_state[key_slot] == REFILL) begin
          if (first_header >= 0 && edge_count >= first_header + 2 && !busy) begin
            busy_gaps++;
          end
        end else if (left_refill < 0) begin
          left_refill = edge_count - 1;
        end
      end
    end
  end

  // VECTORS
  string       case_dir;
  logic [15:0] key;
  logic [63:0] correct_beats [0:192];
  logic [63:0] first_beats [0:192];
  logic [31:0] expected [0:383];

  task automatic read_pattern(input string name, output logic [15:0] pattern);
    int    file;
    string line;
    string field;
    string value;
    pattern = '0;
    file = $fopen({case_dir, "/", name, ".meta"}, "r");
    check(file != 0, {name, " meta file"});
    while (file != 0 && !$feof(file)) begin
      if ($fgets(line, file) > 0 && $sscanf(line, "%s %s", field, value) == 2 && field == "pattern") begin
        pattern = 16'(value.atohex());
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
  endtask

  // FILL DRIVER
  // Stimulus changes on the falling edge. The header is transferred at edge start, length is the
  // number of data beats and last_beat the data beat with fill_last (-1 for the header). The
  // anchor is the edge of data beat 191, of an earlier last beat, or of a lone header.
  task automatic send_fill(input bit correct, input longint start, input int length, input int last_beat,
                           output longint header_edge, output longint anchor_edge);
    while (edge_count < start - 1) begin
      @(negedge clk);
    end
    header_edge = edge_count + 1;
    anchor_edge = header_edge;
    fill_valid = 1'b1;
    fill_data = {48'd0, key};
    fill_last = last_beat == -1;
    for (int beat = 0; beat < length && last_beat != -1; beat++) begin
      @(negedge clk);
      fill_data = correct ? correct_beats[1 + beat % 192] : first_beats[1 + beat % 192];
      fill_last = beat == last_beat;
      if (beat <= 191) begin
        anchor_edge = edge_count + 1;
      end
      if (beat == last_beat) begin
        break;
      end
    end
    @(negedge clk);
    fill_valid = 1'b0;
    fill_last = 1'b0;
  endtask

  task automatic wait_quiet(output bit settled);
    int calm;
    calm = 0;
    settled = 1'b0;
    for (int count = 0; count < TIMEOUT; count++) begin
      @(negedge clk);
      calm = busy ? 0 : calm + 1;
      if (calm == QUIET) begin
        settled = 1'b1;
        break;
      end
    end
  endtask

  // DIRECTORY PORTS
  task automatic operate(input logic [1:0] op, input int slot, input logic [15:0] pattern,
                         output bit error, output logic [31:0] rdata);
    dir_req = 1'b1;
    dir_op = op;
    dir_slot = 5'(slot);
    dir_pattern = pattern;
    do begin
      @(negedge clk);
    end while (!dir_ack);
    error = dir_error;
    rdata = dir_rdata;
    @(negedge clk);
    dir_req = 1'b0;
  endtask

  task automatic open_refill();
    bit          error;
    logic [31:0] rdata;

    // another key LIVE in slot 0
    operate(OP_OPEN, 0, OTHER_KEY, error, rdata);
    check(!error && preload_open && preload_slot == 5'd0, "preload opens slot 0");
    operate(OP_COMMIT, 0, '0, error, rdata);
    check(!error && u_directory.entry_state[0] == LIVE, "slot 0 LIVE after the commit");

    // missed step and its request
    lookup_valid = 1'b1;
    lookup_pattern = key;
    @(negedge clk);
    lookup_valid = 1'b0;
    key_slot = int'(refill_slot);
    check(!lookup_hit && refill_pending && key_slot != 0, "missed step makes the key REFILL");
    tracking = 1'b1;
    for (int count = 0; count < 8 && !miss_valid; count++) begin
      @(negedge clk);
    end
    miss_ready = 1'b1;
    @(negedge clk);
    miss_ready = 1'b0;
    check(refill_requested && miss_pattern == key, "miss request transferred");
  endtask

  task automatic expect_entries(input logic [2:0] key_state);
    bit          error;
    logic [31:0] rdata;
    string       wrong;
    wrong = "";
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [2:0]  state;
      logic [2:0]  want;
      logic [15:0] want_key;
      operate(OP_READ, slot, '0, error, rdata);
      state = rdata[18:16];
      want = (slot == 0) ? LIVE : (slot == key_slot) ? key_state : FREE;
      want_key = (slot == 0) ? OTHER_KEY : key;
      if (error || state != want || (want != FREE && rdata[15:0] != want_key)) begin
        wrong = {wrong, $sformatf(" %0d:%0d", slot, state)};
      end
    end
    check(wrong == "", {"directory entries as expected, wrong slot:state", wrong});
  endtask

  // CACHE COMPARISON
  task automatic expect_cache(input bit complete);
    string changed;
    int    missing;
    int    mismatches;
    changed = "";
    for (int slot = 0; slot < SLOTS; slot++) begin
      int writes;
      writes = 0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int word = 0; word < 48; word++) begin
          writes += cache_count[slot][lane][word];
        end
      end
      if (writes != 0 && !(complete && slot == key_slot)) begin
        changed = {changed, $sformatf(" %0d (%0d writes)", slot, writes)};
      end
    end
    check(changed == "", {"no other slot written, written:", changed});
    check(late_writes == 0, $sformatf("no cache write after the outcome (%0d)", late_writes));

    missing = 0;
    mismatches = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < 48; word++) begin
        missing += int'(cache_count[key_slot][lane][word] != 1);
      end
    end
    for (int index = 0; index < 384; index++) begin
      int          row;
      int          row_slot;
      int          lane;
      int          word;
      logic [63:0] pair;
      row = index / 24;
      lane = row % 4;
      row_slot = row / 4;
      word = 2 * (index % 24) + row_slot / 2;
      pair = cache_word[key_slot][lane][word];
      if ((row_slot % 2 == 1 ? pair[63:32] : pair[31:0]) !== expected[index]) begin
        mismatches++;
      end
    end
    if (complete) begin
      check(missing == 0, $sformatf("every word of the key's slot written once (%0d not)", missing));
      check(mismatches == 0, $sformatf("key's slot holds the first fill's Phi and Gamma (%0d differ)", mismatches));
    end
  endtask

  // SWEEP POINTS
  // The first fill of a sweep, and what it must leave behind.
  string      anchor_name;         // E, L, W or H
  bit         first_correct;
  int         first_length;
  int         first_last;
  logic [1:0] first_outcome;
  logic [2:0] key_state;
  int         first_discards;
  longint     recompute_delay = -1;

  function automatic string offset_text(input int offset);
    return $sformatf("%s%s%0d", anchor_name, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic reset_all();
    rst = 1'b1;
    fill_valid = 1'b0;
    fill_last = 1'b0;
    fill_data = '0;
    lookup_valid = 1'b0;
    lookup_pattern = '0;
    miss_ready = 1'b0;
    dir_req = 1'b0;
    dir_op = OP_READ;
    dir_slot = '0;
    dir_pattern = '0;
    tracking = 1'b0;
    first_header = -1;
    left_refill = -1;
    key_slot = 0;
    repeat (16) @(negedge clk);
    rst = 1'b0;

    foreach (cache_count[slot, lane, word]) begin
      cache_count[slot][lane][word] = 0;
      cache_word[slot][lane][word] = '0;
    end
    discard_edges.delete();
    outcomes.delete();
    orphan_outcomes = 0;
    late_writes = 0;
    busy_gaps = 0;
    repeat (3) @(negedge clk);
  endtask

  // Without a measured recompute time, the second header follows the entry's exit from REFILL
  // by offset edges, and that point sets the time for the rest of the sweep.
  task automatic run_point(input int offset);
    longint anchor_edge;
    longint second_header;
    longint target;
    longint reference;
    longint unused_edge;
    int     counted;
    bit     settled;

    point = offset_text(offset);
    point_missed = 1'b0;
    reset_all();
    open_refill();

    repeat (4) @(negedge clk);
    first_header = edge_count + 1;
    send_fill(first_correct, first_header, first_length, first_last, unused_edge, anchor_edge);

    if (anchor_name == "E" && recompute_delay < 0) begin
      for (int count = 0; count < TIMEOUT && left_refill < 0; count++) begin
        @(negedge clk);
      end
      recompute_delay = left_refill - anchor_edge;
      $display("recompute: entry LIVE %0d edges after the last beat", recompute_delay);
    end
    target = anchor_edge + longint'(offset) + (anchor_name == "E" ? recompute_delay : 0);
    send_fill(1'b1, target, 192, 191, second_header, unused_edge);
    wait_quiet(settled);

    reference = anchor_name == "E" ? left_refill : anchor_edge;
    check(settled, "recompute idle at the end");
    check(second_header == target && second_header - reference == longint'(offset),
          $sformatf("second header placed at %s (got %0d)", point, second_header - reference));

    counted = 0;
    foreach (discard_edges[index]) begin
      counted += int'(discard_edges[index] <= second_header + 4);
    end
    check(counted == first_discards + 1, "second fill counted within 4 cycles of its header");
    check(discard_edges.size() == first_discards + 1,
          $sformatf("%0d fills counted, %0d expected", discard_edges.size(), first_discards + 1));
    check(outcomes.size() == 1 && outcomes[0] == first_outcome,
          $sformatf("one outcome, the first fill's (%0d seen)", outcomes.size()));
    check(orphan_outcomes == 0, "no outcome without a REFILL entry (outcome_needs_refill)");
    check(busy_gaps == 0, $sformatf("busy while the first fill's entry is REFILL (%0d cycles low)", busy_gaps));
    expect_cache(first_outcome == COMPLETE);
    expect_entries(key_state);
  endtask

  task automatic sweep(input string name, input int from, input int to);
    string misses;
    string range;
    misses = "";
    for (int offset = from; offset <= to; offset++) begin
      run_point(offset);
      if (point_missed) begin
        misses = {misses, " ", point};
      end
    end
    range = (from == to) ? offset_text(from) : {offset_text(from), " .. ", offset_text(to)};
    $display("%-9s %-13s %2d point%s, misses:%s", name, range, to - from + 1, (from == to) ? " " : "s",
             misses == "" ? " none" : misses);
  endtask

  // SEQUENCE
  initial begin
    point = "vectors";
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/recompute";
    end
    $readmemh({case_dir, "/buck.fill.hex"}, correct_beats);
    $readmemh({case_dir, "/buck.expect.hex"}, expected);
    read_pattern("buck", key);

    // complete recompute, second header around the edge at which the entry becomes LIVE
    anchor_name = "E";
    first_correct = 1'b1;
    first_length = 192;
    first_last = 191;
    first_outcome = COMPLETE;
    key_state = LIVE;
    first_discards = 0;
    sweep("complete", 8, 8);
    sweep("complete", -4, 4);

    // rejected matrix, a NaN in data beat 40 or a norm bound past six squarings
    anchor_name = "L";
    first_correct = 1'b0;
    first_outcome = REJECT;
    key_state = REJECTED;
    first_beats = correct_beats;
    first_beats[41][31:0] = 32'h7fc00000;
    sweep("NaN", 1, 16);
    $readmemh({case_dir, "/norm65.fill.hex"}, first_beats);
    sweep("norm65", 1, 16);

    // wrong length: fill_last on beat 2 or 150, or beat 193 without it
    anchor_name = "W";
    first_correct = 1'b1;
    first_outcome = ABORT;
    key_state = FREE;
    first_discards = 1;
    first_last = 0;
    sweep("beat 2", 1, 6);
    first_last = 148;
    sweep("beat 150", 1, 6);
    first_length = 193;
    first_last = 192;
    sweep("beat 193", 2, 6);

    // header with fill_last
    anchor_name = "H";
    first_length = 0;
    first_last = -1;
    sweep("one beat", 1, 5);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2ms);
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
