// Two-flop synchronizer for level signals and toggles, without reset.
module eie_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;  // metastable stage
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    capture <= data_in;
    stable <= capture;
  end

  assign data_out = stable;

endmodule
