// Testbench for eie_fma against the reference model's vectors, one issue per cycle.
module eie_fma_tb #(
  parameter int CAPACITY = 16384                   // vectors
);

  localparam int LATENCY = 4;

  logic        clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] result;

  logic [31:0] vectors [CAPACITY * 4];
  int          count;
  int          passed;
  int          failed;

  eie_fma dut (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .c      (c),
    .result (result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  task automatic check(input int index);
    logic [31:0] expected;

    expected = vectors[index * 4 + 3];
    if (result === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0d: %08h * %08h + %08h gave %08h, expected %08h", index,
                 vectors[index * 4], vectors[index * 4 + 1], vectors[index * 4 + 2], result, expected);
      end
    end
  endtask

  initial begin
    string path;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fma/fma_vectors.hex";
    end

    // An expected value of all ones never occurs, so it marks the end of the file.
    for (int i = 0; i < CAPACITY * 4; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < CAPACITY && vectors[count * 4 + 3] !== '1) begin
      count++;
    end
    if (count == 0) begin
      $display("no vectors read from %s", path);
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    // ISSUE AND CHECK
    passed = 0;
    failed = 0;
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        check(cycle - LATENCY);
      end
      if (cycle < count) begin
        a = vectors[cycle * 4];
        b = vectors[cycle * 4 + 1];
        c = vectors[cycle * 4 + 2];
      end else begin
        a = 'x;
        b = 'x;
        c = 'x;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
