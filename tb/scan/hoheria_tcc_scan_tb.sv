// ============================================================================
// hoheria_tcc_scan_tb.sv : scan flush bench of the block netlist
// ============================================================================

`timescale 1ns/10ps

module hoheria_tcc_scan_tb;

  import tcc_pkg::*;

  // Both clocks run at the shift rate of 25 MHz with their edges aligned.
  logic clk = 1'b0;

  always #20 clk = ~clk;

  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Functional inputs are held at 0 and both resets inactive while shifting.
  hoheria_tcc dut (
    .core_clk      (clk),
    .axi_clk       (clk),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dig_q0_data   ('0),
    .dig_q0_valid  (1'b0),
    .dig_q0_marker (1'b0),
    .dig_q1_data   ('0),
    .dig_q1_valid  (1'b0),
    .dig_q1_marker (1'b0),
    .dig_q2_data   ('0),
    .dig_q2_valid  (1'b0),
    .dig_q2_marker (1'b0),
    .dig_q3_data   ('0),
    .dig_q3_valid  (1'b0),
    .dig_q3_marker (1'b0),
    .ser_frame     (),
    .ser_valid     (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0)
  );

  // ==========================================================================
  // Partition chains
  // ==========================================================================

  // Chain 3 + 2q + c must pass through chain c of instance u_quadrant<q>.
  // Its ports are compared with the block's ports in every cycle, since the
  // patterns differ from chain to chain.
  logic [PART_CHAINS-1:0] quadrant_in  [QUADRANTS];
  logic [PART_CHAINS-1:0] quadrant_out [QUADRANTS];
  logic [SCAN_CHAINS-1:0] misrouted = '0;

  assign quadrant_in[0]  = dut.u_quadrant0.scan_in;
  assign quadrant_in[1]  = dut.u_quadrant1.scan_in;
  assign quadrant_in[2]  = dut.u_quadrant2.scan_in;
  assign quadrant_in[3]  = dut.u_quadrant3.scan_in;
  assign quadrant_out[0] = dut.u_quadrant0.scan_out;
  assign quadrant_out[1] = dut.u_quadrant1.scan_out;
  assign quadrant_out[2] = dut.u_quadrant2.scan_out;
  assign quadrant_out[3] = dut.u_quadrant3.scan_out;

  always @(posedge clk)
    for (int quadrant = 0; quadrant < QUADRANTS; quadrant++)
      for (int chain = 0; chain < PART_CHAINS; chain++)
        if (quadrant_in[quadrant][chain] !== scan_in[TOP_CHAINS + PART_CHAINS * quadrant + chain] ||
            quadrant_out[quadrant][chain] !== scan_out[TOP_CHAINS + PART_CHAINS * quadrant + chain])
          misrouted[TOP_CHAINS + PART_CHAINS * quadrant + chain] <= 1'b1;

  // ==========================================================================
  // Flush
  // ==========================================================================

  scan_flush #(
    .CHAINS     (SCAN_CHAINS),
    .TOP_CHAINS (TOP_CHAINS)
  ) u_flush (
    .clk       (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .misrouted (misrouted)
  );

endmodule
