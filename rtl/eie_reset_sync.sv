// Reset synchronizer with registered assertion and release.
module eie_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic capture;  // metastable stage
  logic stable;

  always_ff @(posedge clk) begin
    capture <= ~reset_n_in;
    stable <= capture;
  end

  // Test mode hands reset straight to the tester.
  assign rst = scan_mode ? ~reset_n_in : stable;

endmodule
