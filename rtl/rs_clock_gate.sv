// ============================================================================
// rs_clock_gate.sv
// Integrated clock gate wrapper
// ============================================================================

module rs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

  // No pulse without an enable
  assert property (@(posedge gated_clk) enable !== 1'b0 || test_enable !== 1'b0)
    else $error("%m: gated clock pulsed with enable and test_enable low");

endmodule
