`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int MARKER = 6;     // 11111 then 0, never seen in 0011
  localparam int TAIL = 16;      // bits compared after the marker
  localparam real HALF = 5.0;    // 100 MHz shift

  logic [23:0] chain_table [CHAINS];
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_bad [CHAINS];

  // Functional inputs are left open. With scan_en high the flops take SI,
  // so an X from them that reaches a chain is itself a fault.
  eie_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic logic stimulus(int cycle);
    if (cycle < MARKER) begin
      return cycle < MARKER - 1;
    end
    return ((cycle - MARKER) % 4) >= 2;
  endfunction

  function automatic int chain_length(int chain);
    return int'(chain_table[chain][23:8]);
  endfunction

  // SHIFT ONE CLOCK
  // Only the chains of one clock move. A chain that holds flops of the
  // other clock then fails at its output.
  task automatic shift(input int domain);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_table[chain][3:0] == domain) begin
        cycles = chain_length(chain) > cycles ? chain_length(chain) : cycles;
      end
    end
    cycles += MARKER + TAIL;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = chain_length(chain);
        if (chain_table[chain][3:0] != domain || length == 0 || cycle < length) begin
          continue;
        end
        expected = stimulus(cycle - length) ^ chain_table[chain][4];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_bad[chain] = cycle;
          end
          mismatches[chain]++;
        end
      end
      scan_in = {CHAINS{stimulus(cycle)}};
      #HALF;
      if (domain == 0) clk = 1'b1; else hclk = 1'b1;
      #HALF;
      if (domain == 0) clk = 1'b0; else hclk = 1'b0;
    end
  endtask

  initial begin
    string table_file;
    int failed;
    if (!$value$plusargs("table=%s", table_file)) begin
      $display("no +table given");
      $finish;
    end
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
    end

    shift(0);
    shift(1);

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] == 0) begin
        failed++;
        $display("chain %0d: length %0d, clock code %0d, not simulated", chain, chain_length(chain),
          chain_table[chain][3:0]);
      end else if (mismatches[chain] != 0) begin
        failed++;
        $display("chain %0d: length %0d, %0d of %0d bits wrong from cycle %0d",
          chain, chain_length(chain), mismatches[chain], compared[chain], first_bad[chain]);
      end else begin
        $display("chain %0d: length %0d, %0d bits shifted through", chain, chain_length(chain),
          compared[chain]);
      end
    end
    $display("shift result: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule

// Every scan flop of the netlist is mapped onto this wrapper, which delays QN
// by 10 ps. The kit models have no delay, so a flop behind more clock buffers
// would otherwise take its neighbour's new value on the same edge.
module scan_shift_flop (QN, D, SE, SI, CLK);
  output QN;
  input D;
  input SE;
  input SI;
  input CLK;
  wire flop_qn;

  SDFHx1_ASAP7_75t_R flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = flop_qn;
endmodule
