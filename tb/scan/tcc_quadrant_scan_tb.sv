// ============================================================================
// tcc_quadrant_scan_tb.sv : scan flush bench of the partition netlist
// ============================================================================

`timescale 1ns/10ps

module tcc_quadrant_scan_tb;

  import tcc_pkg::*;

  // shift clock, 25 MHz
  logic core_clk = 1'b0;

  always #20 core_clk = ~core_clk;

  logic [PART_CHAINS-1:0] scan_in;
  logic [PART_CHAINS-1:0] scan_out;

  // Functional inputs are held at 0 and the reset inactive while shifting.
  tcc_quadrant dut (
    .core_clk     (core_clk),
    .rst_sync_n   (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dig_data     ('0),
    .dig_valid    (1'b0),
    .dig_marker   (1'b0),
    .cfg_run      (1'b0),
    .cfg_req      (1'b0),
    .cfg_we       (1'b0),
    .cfg_sel_coef (1'b0),
    .cfg_lane     ('0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_wstrb    ('0),
    .cfg_ack      (),
    .cfg_rdata    (),
    .cfg_busy     (),
    .cell_valid   (),
    .cell_marker  (),
    .cell_sum_e   (),
    .cell_sum_et  ()
  );

  scan_flush #(
    .CHAINS (PART_CHAINS)
  ) u_flush (
    .clk       (core_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .misrouted ('0)
  );

endmodule
