`timescale 1ns/1ps
module eie_engine_fourstate;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic step_ready;
  logic state_valid;
  logic [127:0] state_data;
  logic state_last;
  logic state_stale;
  logic fill_ready;
  logic miss_valid;
  logic [15:0] miss_pattern;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [31:0] scan_out;
  int passed = 0;
  int failed = 0;

  always #0.625 clk = !clk;

  initial begin
    #0.31;
    forever #1.25 hclk = !hclk;
  end

  eie_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .step_valid    (1'b0),
    .step_ready    (step_ready),
    .step_data     (272'd0),
    .state_valid   (state_valid),
    .state_ready   (1'b1),
    .state_data    (state_data),
    .state_last    (state_last),
    .state_stale   (state_stale),
    .fill_valid    (1'b0),
    .fill_ready    (fill_ready),
    .fill_data     (64'd0),
    .fill_last     (1'b0),
    .miss_valid    (miss_valid),
    .miss_ready    (1'b0),
    .miss_pattern  (miss_pattern),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (13'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      failed++;
      $display("FAIL %s is %b", name, value);
    end else begin
      passed++;
    end
  endtask

  task automatic check_outputs();
    check("step_ready", step_ready);
    check("state_valid", state_valid);
    check("state_last", state_last);
    check("state_stale", state_stale);
    check("fill_ready", fill_ready);
    check("miss_valid", miss_valid);
    check("ahb_hreadyout", ahb_hreadyout);
    check("ahb_hresp", ahb_hresp);
  endtask

  // In reset, once both synchronizers have taken it, and again after the release
  initial begin
    #45.0;
    @(negedge clk);
    check_outputs();
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (40) @(posedge clk);
    @(negedge clk);
    check_outputs();
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end
endmodule
