// Reset synchronizer model whose first stage may take a new reset level one cycle late.
module eie_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic previous;
  logic capture;
  logic stable;

  always @(posedge clk) begin
    if (reset_n_in != previous && $urandom_range(0, 1) == 0) begin
      capture <= capture;
    end else begin
      capture <= ~reset_n_in;
    end
    previous <= reset_n_in;
    stable <= capture;
  end

  assign rst = scan_mode ? ~reset_n_in : stable;

endmodule
