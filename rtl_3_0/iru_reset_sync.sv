// Reset synchronizer that asserts at once and releases on the second clock edge
module iru_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // The tester drives the reset directly in scan mode.
  assign reset_n_out = scan_mode ? reset_n_in : stages[1];

endmodule
