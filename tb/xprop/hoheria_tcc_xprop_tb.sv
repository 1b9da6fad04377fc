// ============================================================================
// hoheria_tcc_xprop_tb.sv : four-state reset check of the block
// ============================================================================

`timescale 1ps/1ps

module hoheria_tcc_xprop_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Half periods in whole picoseconds keep the axi_clk rising edges exactly
  // on every second core_clk rising edge.
  localparam int CORE_HALF = 4167;
  localparam int AXI_HALF  = 2 * CORE_HALF;

  // reset lengths and effect latencies of the interface, in clock cycles
  localparam int RESET_CORE_CYCLES = 8;
  localparam int CORE_EFFECT       = 4;
  localparam int AXI_EFFECT        = 2;

  logic core_clk = 1'b0;
  logic axi_clk  = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(AXI_HALF)  axi_clk  = ~axi_clk;

  // ==========================================================================
  // Block with idle inputs
  // ==========================================================================

  logic         core_rst_n;
  logic         axi_rst_n;
  logic [10:0]  scan_out;
  logic [127:0] ser_frame;
  logic         ser_valid;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;

  hoheria_tcc dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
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
    .ser_frame     (ser_frame),
    .ser_valid     (ser_valid),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1)
  );

  // ==========================================================================
  // Checked outputs
  // ==========================================================================

  // s_axi_rdata is left out because AXI4-Lite defines it only while
  // s_axi_rvalid is 1. scan_out is left out because the RTL ties it to 0 and
  // the chains exist only in the netlist.
  localparam int PORTS = 9;

  string port_name [PORTS] = '{
    "ser_valid", "ser_frame", "s_axi_awready", "s_axi_wready", "s_axi_arready",
    "s_axi_bvalid", "s_axi_bresp", "s_axi_rvalid", "s_axi_rresp"
  };

  function automatic bit port_unknown(int port);
    case (port)
      0:       return $isunknown(ser_valid);
      1:       return $isunknown(ser_frame);
      2:       return $isunknown(s_axi_awready);
      3:       return $isunknown(s_axi_wready);
      4:       return $isunknown(s_axi_arready);
      5:       return $isunknown(s_axi_bvalid);
      6:       return $isunknown(s_axi_bresp);
      7:       return $isunknown(s_axi_rvalid);
      default: return $isunknown(s_axi_rresp);
    endcase
  endfunction

  bit checking = 0;
  int failures [PORTS];
  int checks   = 0;

  // Outputs are sampled mid-cycle, after every register and gate has settled.
  always @(negedge core_clk)
    if (checking) begin
      checks++;
      for (int port = 0; port < PORTS; port++)
        if (port_unknown(port)) begin
          if (failures[port] == 0)
            $display("xprop: ERROR %s is unknown at %0t ps", port_name[port], $time);
          failures[port]++;
        end
    end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  int    idle_cycles;
  string start;

  initial begin
    int  errors;
    int  unknown_at_start;
    time asserted;

    if (!$value$plusargs("idle=%d", idle_cycles))
      idle_cycles = 200;
    if (!$value$plusargs("start=%s", start))
      start = "released";
    if (start != "released" && start != "asserted")
      $fatal(1, "xprop: +start must be released or asserted");
    for (int port = 0; port < PORTS; port++)
      failures[port] = 0;

    // Power-up with no reset lets every register start at X. With
    // +start=asserted the resets are low from time 0 instead.
    unknown_at_start = 0;
    if (start == "released") begin
      core_rst_n = 1'b1;
      axi_rst_n  = 1'b1;
      repeat (4) @(posedge axi_clk);

      // both resets asserted just after an axi edge
      @(posedge axi_clk);
      #(CORE_HALF);
      for (int port = 0; port < PORTS; port++)
        unknown_at_start += port_unknown(port);
      $display("xprop: %0d of %0d ports unknown before reset", unknown_at_start, PORTS);
    end
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    asserted   = $time;

    fork
      repeat (CORE_EFFECT) @(posedge core_clk);
      repeat (AXI_EFFECT) @(posedge axi_clk);
    join
    checking = 1;
    $display("xprop: checking from %0t ps, both resets in effect", $time);

    #(asserted + RESET_CORE_CYCLES * 2 * CORE_HALF - $time);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    $display("xprop: resets released at %0t ps", $time);

    repeat (idle_cycles) @(posedge core_clk);
    @(negedge core_clk);
    #1;

    errors = 0;
    $display("xprop: %0d checks of each port from reset to %0d idle cycles after it", checks, idle_cycles);
    for (int port = 0; port < PORTS; port++) begin
      if (failures[port])
        $display("xprop: %-14s unknown in %0d checks", port_name[port], failures[port]);
      else
        $display("xprop: %-14s known", port_name[port]);
      errors += failures[port];
    end
    $display("xprop: not checked: s_axi_rdata, scan_out");

    // A run that starts released but sees no X before reset has not tested
    // the reset at all, so it fails.
    if (start == "released" && unknown_at_start == 0) begin
      $display("xprop: ERROR every port was known before reset");
      errors++;
    end
    if (errors == 0 && checks > idle_cycles)
      $display("FOUR STATE PASS start=%s: %0d ports known in %0d checks", start, PORTS, checks);
    else
      $display("FOUR STATE FAIL start=%s: %0d unknown samples in %0d checks", start, errors, checks);
    $finish;
  end

endmodule
