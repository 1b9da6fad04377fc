// ============================================================================
// tcc_reset_sync.sv : two-stage reset synchronizer with test bypass
// ============================================================================

module tcc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized as well as release, so every register of the
  // domain clears on one edge; the stages therefore have no clear of their own.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // test bypass, so shifting through the stages never resets the domain
  assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
