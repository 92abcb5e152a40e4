`timescale 1ps / 1ps

module eie_wrappers_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, name);
    end
  endtask

  logic clk = 1'b0;

  always #625 clk = ~clk;

  // SRAM

  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic [63:0] memory [256];

  eie_sram sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // CLOCK GATE

  logic gate_enable = 1'b0;
  logic test_enable = 1'b0;
  logic gate_rst = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  time  rise_time;
  int   short_pulses = 0;

  eie_clock_gate gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .rst         (gate_rst),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
    rise_time = $time;
  end

  always @(negedge gated_clk) begin
    if ($time - rise_time != 625) begin
      short_pulses++;
    end
  end

  // Counts gated edges over eight clock cycles with the gate inputs set in the low phase.
  task automatic count_gated(input logic enable_value, input logic test_value, input logic rst_value,
                             input int expected, input string name);
    @(negedge clk);
    gate_enable = enable_value;
    test_enable = test_value;
    gate_rst = rst_value;
    @(negedge clk);
    gated_edges = 0;
    repeat (8) @(negedge clk);
    check(gated_edges == expected, $sformatf("%s: %0d gated edges, expected %0d", name, gated_edges, expected));
  endtask

  // SYNCHRONIZERS

  logic       reset_n_in = 1'b0;
  logic       scan_mode = 1'b0;
  logic       rst;
  logic [3:0] sync_in = '0;
  logic [3:0] sync_out;

  eie_reset_sync reset_sync (
    .clk        (clk),
    .reset_n_in (reset_n_in),
    .scan_mode  (scan_mode),
    .rst        (rst)
  );

  eie_sync #(.WIDTH(4)) sync (
    .clk      (clk),
    .data_in  (sync_in),
    .data_out (sync_out)
  );

  // SEQUENCE

  initial begin
    logic [63:0] expected;
    logic [7:0]  read_address;

    // SRAM write, read latency, hold across idle and write cycles
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      memory[i] = {$urandom(), $urandom()};
      enable = 1'b1;
      write = 1'b1;
      address = 8'(i);
      write_data = memory[i];
    end
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      read_address = 8'($urandom());
      enable = 1'b1;
      write = 1'b0;
      address = read_address;
      expected = memory[read_address];
      @(negedge clk);
      enable = 1'b0;
      write = ($urandom_range(0, 1) == 1);
      address = 8'($urandom());
      @(negedge clk);
      check(read_data === expected, "SRAM read data two cycles after the address");
      repeat ($urandom_range(0, 3)) begin
        if ($urandom_range(0, 1) == 1) begin
          enable = 1'b1;
          write = 1'b1;
          address = 8'($urandom());
          write_data = {$urandom(), $urandom()};
          memory[address] = write_data;
        end else begin
          enable = 1'b0;
        end
        @(negedge clk);
        enable = 1'b0;
        check(read_data === expected, "SRAM read data held through idle and write cycles");
      end
    end

    // Plain write replaces the old word
    @(negedge clk);
    enable = 1'b1;
    write = 1'b1;
    address = 8'd17;
    write_data = 64'h0F0F_0000_FFFF_0001;
    @(negedge clk);
    write_data = 64'h00F0_1234_0000_0002;
    @(negedge clk);
    write = 1'b0;
    @(negedge clk);
    enable = 1'b0;
    @(negedge clk);
    check(read_data === 64'h00F0_1234_0000_0002, "SRAM write replaces the word");

    // Clock gate
    count_gated(1'b0, 1'b0, 1'b0, 0, "gate closed");
    count_gated(1'b1, 1'b0, 1'b0, 8, "gate open");
    count_gated(1'b0, 1'b1, 1'b0, 8, "test enable");
    count_gated(1'b0, 1'b0, 1'b1, 8, "reset opens the gate");
    gate_enable = 1'b0;
    gate_rst = 1'b0;
    test_enable = 1'b0;
    repeat (40) begin
      @(posedge clk);
      #($urandom_range(1, 620));
      gate_enable = ~gate_enable;
    end
    check(short_pulses == 0, $sformatf("enable changes in the high phase give no short pulse (%0d)", short_pulses));

    // Reset synchronizer
    reset_n_in = 1'b0;
    repeat (3) @(posedge clk);
    check(rst === 1'b1, "reset asserted");
    @(negedge clk);
    reset_n_in = 1'b1;
    @(posedge clk);
    #1;
    check(rst === 1'b1, "release not seen after one edge");
    @(posedge clk);
    #1;
    check(rst === 1'b0, "release seen after two edges");
    @(negedge clk);
    reset_n_in = 1'b0;
    @(posedge clk);
    #1;
    check(rst === 1'b0, "assertion not seen after one edge");
    @(posedge clk);
    #1;
    check(rst === 1'b1, "assertion seen after two edges");
    @(negedge clk);
    scan_mode = 1'b1;
    reset_n_in = 1'b1;
    #1;
    check(rst === 1'b0, "scan mode passes the reset port through");
    reset_n_in = 1'b0;
    #1;
    check(rst === 1'b1, "scan mode passes the reset port through");
    scan_mode = 1'b0;

    // Two-flop synchronizer
    @(negedge clk);
    sync_in = 4'hA;
    @(posedge clk);
    #1;
    check(sync_out !== 4'hA, "synchronizer output not changed after one edge");
    @(posedge clk);
    #1;
    check(sync_out === 4'hA, "synchronizer output changed after two edges");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
