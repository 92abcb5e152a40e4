// Two-flop synchronizer model whose first stage may take a new input value one cycle late.
module eie_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] stable;

  // A bit that changed since the last edge stands in for a metastable sample.
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (data_in[i] != previous[i] && $urandom_range(0, 1) == 0) begin
        capture[i] <= capture[i];
      end else begin
        capture[i] <= data_in[i];
      end
    end
    previous <= data_in;
    stable <= capture;
  end

  assign data_out = stable;

endmodule
