// Clock gate around the kit's integrated clock gate cell.
module eie_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst,
  output logic gated_clk
);

  logic open_gate;

  // Keep the clock running through reset so that every gated flop takes its synchronous reset.
  assign open_gate = enable | rst;

  ICGx2_ASAP7_75t_L gate (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
