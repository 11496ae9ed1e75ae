// ============================================================================
//  vrd_clock_gate.sv    Latch-based clock gate with test enable
// ============================================================================

module vrd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated so that simulation sees the real latch
  // timing, which an always_latch model would not give.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
