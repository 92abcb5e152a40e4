// Exponential-integrator engine top level.
module eie_engine #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // STEP LINK
  input  logic         step_valid,
  output logic         step_ready,
  input  logic [271:0] step_data,

  // STATE LINK
  output logic         state_valid,
  input  logic         state_ready,
  output logic [127:0] state_data,
  output logic         state_last,
  output logic         state_stale,

  // FILL LINK
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [63:0]  fill_data,
  input  logic         fill_last,

  // MISS REQUEST
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [15:0]  miss_pattern,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [12:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // Bursts are served beat by beat, and protection and lock do not change the response.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,         // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // The row schedule, the cache striping and the latency bound hold for four lanes only.
  lanes_supported: assert property (@(posedge clk) LANES == 4);

  // Chains are stitched by the flow, which replaces this tie.
  assign scan_out = '0;

  // RESETS
  logic core_rst;
  logic ahb_rst;

  eie_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .rst        (core_rst)
  );

  eie_reset_sync u_ahb_reset (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .scan_mode  (scan_mode),
    .rst        (ahb_rst)
  );

  // STEP TO DIRECTORY
  logic        lookup_valid;
  logic [15:0] lookup_pattern;
  logic        lookup_done;
  logic        lookup_hit;
  logic [4:0]  lookup_slot;

  // STEP TO CACHE
  logic [3:0]   read_valid;
  logic [4:0]   read_slot;
  logic [23:0]  read_word;
  logic [255:0] read_data;

  // STEP TO REGISTER FILE
  logic         source_write;
  logic [255:0] source_data;
  logic [4:0]   vector_index;
  logic [31:0]  vector_value;
  logic         state_write;
  logic [1:0]   state_write_beat;
  logic [127:0] state_write_data;
  logic [511:0] state_all;

  // LANE ISSUE AND RESULTS
  logic [3:0]   step_issue;
  logic [127:0] step_a;
  logic [31:0]  step_b;
  logic [1:0]   step_slot;
  logic         step_first;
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

  // REFILL
  logic         refill_pending;
  logic [15:0]  refill_pattern;
  logic [4:0]   refill_slot;
  logic         refill_requested;
  logic         refill_done;
  logic [1:0]   refill_outcome;
  logic [3:0]   write_valid;
  logic [4:0]   write_slot;
  logic [23:0]  write_word;
  logic [255:0] write_data;
  logic [3:0]   write_ready;

  // AHB REQUESTS
  logic         miss_enable;
  logic         dir_req;
  logic [1:0]   dir_op;
  logic [4:0]   dir_slot;
  logic [15:0]  dir_pattern;
  logic         dir_ack;
  logic         dir_error;
  logic [31:0]  dir_rdata;
  logic         cache_req;
  logic         cache_write;
  logic [4:0]   cache_slot;
  logic [8:0]   cache_index;
  logic [31:0]  cache_wdata;
  logic         cache_ack;
  logic [31:0]  cache_rdata;
  logic         rf_req;
  logic         rf_write;
  logic [4:0]   rf_index;
  logic [31:0]  rf_wdata;
  logic         rf_ack;
  logic [31:0]  rf_rdata;

  // STATUS AND EVENTS
  logic         step_lane_hold;
  logic         step_busy;
  logic         recompute_busy;
  logic         preload_open;
  logic [4:0]   preload_slot;
  logic [2:0]   last_scale;
  logic         event_step;
  logic         event_stale;
  logic         event_miss_accepted;
  logic         event_fill_discard;
  logic         event_reject;

  // STEP
  eie_step u_step (
    .clk              (clk),
    .rst              (core_rst),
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

  // REGISTER FILE
  eie_regfile u_regfile (
    .clk              (clk),
    .rst              (core_rst),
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

  // DIRECTORY
  eie_directory u_directory (
    .clk                 (clk),
    .rst                 (core_rst),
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

  // MATRIX CACHE
  eie_cache u_cache (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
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

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    eie_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .step_issue   (step_issue[lane]),
      .step_a       (step_a[lane * 32 +: 32]),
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

  // RECOMPUTE
  // A fill is always consumed outside reset, and the sequencer discards what it cannot use.
  assign fill_ready = !core_rst;

  // SCRATCH CONNECTION
  logic [5:0]   scratch_enable;
  logic [5:0]   scratch_write;
  logic [47:0]  scratch_address;
  logic [383:0] scratch_wdata;
  logic [383:0] scratch_rdata;

  eie_sequencer u_sequencer (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .fill_last          (fill_last),
    .fill_ready         (fill_ready),
    .refill_pending     (refill_pending),
    .refill_pattern     (refill_pattern),
    .refill_slot        (refill_slot),
    .refill_requested   (refill_requested),
    .refill_done        (refill_done),
    .refill_outcome     (refill_outcome),
    .step_lane_hold     (step_lane_hold),
    .seq_issue          (seq_issue),
    .seq_a              (seq_a),
    .seq_b              (seq_b),
    .seq_slot           (seq_slot),
    .seq_external       (seq_external),
    .seq_addend         (seq_addend),
    .seq_tag            (seq_tag),
    .result_valid       (result_valid),
    .result_value       (result_value),
    .result_owner       (result_owner),
    .result_slot        (result_slot),
    .result_tag         (result_tag),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .write_word         (write_word),
    .write_data         (write_data),
    .write_ready        (write_ready),
    .busy               (recompute_busy),
    .last_scale         (last_scale),
    .event_fill_discard (event_fill_discard),
    .event_reject       (event_reject),
    .scratch_enable     (scratch_enable),
    .scratch_write      (scratch_write),
    .scratch_address    (scratch_address),
    .scratch_wdata      (scratch_wdata),
    .scratch_rdata      (scratch_rdata)
  );

  eie_scratch u_scratch (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .scratch_enable  (scratch_enable),
    .scratch_write   (scratch_write),
    .scratch_address (scratch_address),
    .scratch_wdata   (scratch_wdata),
    .scratch_rdata   (scratch_rdata)
  );

  // AHB SLAVE
  eie_ahb u_ahb (
    .hclk                (hclk),
    .hrst                (ahb_rst),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .clk                 (clk),
    .rst                 (core_rst),
    .miss_enable         (miss_enable),
    .refill_pending      (refill_pending),
    .recompute_busy      (recompute_busy),
    .step_busy           (step_busy),
    .miss_valid          (miss_valid),
    .preload_open        (preload_open),
    .preload_slot        (preload_slot),
    .last_scale          (last_scale),
    .event_step          (event_step),
    .event_stale         (event_stale),
    .event_miss_accepted (event_miss_accepted),
    .event_fill_discard  (event_fill_discard),
    .event_reject        (event_reject),
    .dir_req             (dir_req),
    .dir_op              (dir_op),
    .dir_slot            (dir_slot),
    .dir_pattern         (dir_pattern),
    .dir_ack             (dir_ack),
    .dir_error           (dir_error),
    .dir_rdata           (dir_rdata),
    .cache_req           (cache_req),
    .cache_write         (cache_write),
    .cache_slot          (cache_slot),
    .cache_index         (cache_index),
    .cache_wdata         (cache_wdata),
    .cache_ack           (cache_ack),
    .cache_rdata         (cache_rdata),
    .rf_req              (rf_req),
    .rf_write            (rf_write),
    .rf_index            (rf_index),
    .rf_wdata            (rf_wdata),
    .rf_ack              (rf_ack),
    .rf_rdata            (rf_rdata)
  );

endmodule
