// ============================================================================
// tcc_reset_sync.sv : two-stage reset synchronizer with test bypass
// ============================================================================

module tcc_reset_sync #(
  parameter int DELAY = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_sync_n
);

  logic             stage1;
  logic             stage2;
  logic [DELAY:0]   delayed;

  // Assertion is synchronized as well as release, so every register of the
  // domain clears on one edge; the stages therefore have no clear of their own.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Extra stages after the synchronizer let another domain see the reset
  // DELAY cycles before it takes effect.
  assign delayed[0] = stage2;

  for (genvar index = 1; index <= DELAY; index++) begin : g_delay
    always_ff @(posedge clk) begin
      delayed[index] <= delayed[index-1];
    end
  end

  // test bypass, so shifting through the stages never resets the domain
  assign rst_early_n = test_mode ? rst_n : stage2;
  assign rst_sync_n  = test_mode ? rst_n : delayed[DELAY];

endmodule
