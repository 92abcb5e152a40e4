// AHB-Lite register slave with its crossing into the core clock.
module eie_ahb (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        clk,
  input  logic        rst,

  output logic        miss_enable,
  input  logic        refill_pending,
  input  logic        recompute_busy,
  input  logic        step_busy,
  input  logic        miss_valid,
  input  logic        preload_open,
  input  logic [4:0]  preload_slot,
  input  logic [2:0]  last_scale,

  input  logic        event_step,
  input  logic        event_stale,
  input  logic        event_miss_accepted,
  input  logic        event_fill_discard,
  input  logic        event_reject,

  output logic        dir_req,
  output logic [1:0]  dir_op,
  output logic [4:0]  dir_slot,
  output logic [15:0] dir_pattern,
  input  logic        dir_ack,
  input  logic        dir_error,
  input  logic [31:0] dir_rdata,

  output logic        cache_req,
  output logic        cache_write,
  output logic [4:0]  cache_slot,
  output logic [8:0]  cache_index,
  output logic [31:0] cache_wdata,
  input  logic        cache_ack,
  input  logic [31:0] cache_rdata,

  output logic        rf_req,
  output logic        rf_write,
  output logic [4:0]  rf_index,
  output logic [31:0] rf_wdata,
  input  logic        rf_ack,
  input  logic [31:0] rf_rdata
);

  logic        request_toggle;
  logic        request_tag;
  logic [12:2] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_toggle;
  logic [31:0] response_rdata;
  logic        response_error;

  // SYNCHRONIZERS

  logic core_rst_hclk;
  logic acknowledge_hclk;
  logic request_clk;

  eie_sync #(.WIDTH(2)) hclk_sync (
    .clk      (hclk),
    .data_in  ({rst, acknowledge_toggle}),
    .data_out ({core_rst_hclk, acknowledge_hclk})
  );

  eie_sync #(.WIDTH(1)) clk_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_clk)
  );

  // HCLK SIDE

  eie_ahb_slave slave (
    .hclk               (hclk),
    .hrst               (hrst),
    .core_rst           (core_rst_hclk),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .request_toggle     (request_toggle),
    .request_tag        (request_tag),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_hclk),
    .response_rdata     (response_rdata),
    .response_error     (response_error)
  );

  // CORE SIDE

  eie_ahb_registers registers (
    .clk                 (clk),
    .rst                 (rst),
    .request_toggle      (request_clk),
    .request_tag         (request_tag),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_wdata       (request_wdata),
    .acknowledge_toggle  (acknowledge_toggle),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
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
