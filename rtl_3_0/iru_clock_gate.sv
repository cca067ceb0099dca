// Clock gate wrapper around the kit's latch-based gate cell
module iru_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sg13g2_lgcp_1 u_gate (
    .CLK (clk),
    .GATE(enable | test_enable),
    .GCLK(gated_clock)
  );

endmodule
