// ============================================================================
// tcc_clock_gate.sv : clock gate wrapper with scan test enable
// ============================================================================

module tcc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic test_mode,
  output logic gclk
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
