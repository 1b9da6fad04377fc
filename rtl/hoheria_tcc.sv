// ============================================================================
// hoheria_tcc.sv : trigger cell concentrator top level
// ============================================================================

module hoheria_tcc
  import tcc_pkg::*;
(
  // clocks, resets and test
  input  logic                   core_clk,
  input  logic                   axi_clk,
  input  logic                   core_rst_n,
  input  logic                   axi_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,
  // south edge
  input  logic [DATA_W-1:0]      dig_q0_data,
  input  logic                   dig_q0_valid,
  input  logic                   dig_q0_marker,
  input  logic [DATA_W-1:0]      dig_q1_data,
  input  logic                   dig_q1_valid,
  input  logic                   dig_q1_marker,
  input  logic [DATA_W-1:0]      dig_q2_data,
  input  logic                   dig_q2_valid,
  input  logic                   dig_q2_marker,
  input  logic [DATA_W-1:0]      dig_q3_data,
  input  logic                   dig_q3_valid,
  input  logic                   dig_q3_marker,
  // north edge
  output logic [127:0]           ser_frame,
  output logic                   ser_valid,
  // AXI4-Lite slave
  input  logic [16:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [16:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // The core reset takes effect two core cycles after the AXI slave sees it,
  // so READY, decided one axi cycle ahead, is never high while the core is
  // in reset. The slave reads both signals as data on timed paths.
  // verilator lint_off SYNCASYNCNET
  logic core_rst_sync_n;
  logic core_rst_early_n;
  // verilator lint_on SYNCASYNCNET
  logic core_ready;
  logic axi_rst_sync_n;
  // verilator lint_off UNUSEDSIGNAL
  logic axi_rst_early_n;
  // verilator lint_on UNUSEDSIGNAL

  tcc_reset_sync #(
    .DELAY (2)
  ) u_core_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_rst_early_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  tcc_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .rst_n       (axi_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (axi_rst_early_n),
    .rst_sync_n  (axi_rst_sync_n)
  );

  assign core_ready = core_rst_early_n & core_rst_sync_n;

  // ==========================================================================
  // Configuration access
  // ==========================================================================

  logic                       access_req;
  logic                       access_write;
  logic [16:2]                access_addr;
  logic [31:0]                access_wdata;
  logic [3:0]                 access_wstrb;
  logic                       access_ack;
  logic [31:0]                access_rdata;
  logic                       access_error;
  logic                       cfg_run;
  logic [QUADRANTS-1:0]       cfg_req;
  logic                       cfg_we;
  logic                       cfg_sel_coef;
  logic [2:0]                 cfg_lane;
  logic [8:0]                 cfg_addr;
  logic [31:0]                cfg_wdata;
  logic [3:0]                 cfg_wstrb;
  logic [QUADRANTS-1:0]       cfg_ack;
  logic [QUADRANTS-1:0][31:0] cfg_rdata;
  logic [QUADRANTS-1:0]       cfg_busy;
  logic [QUADRANTS-1:1]       repeat_differ;
  logic [TIME_W-1:0]          window_low;
  logic [TIME_W-1:0]          window_high;

  tcc_axil_slave u_axil_slave (
    .axi_clk       (axi_clk),
    .rst_n         (axi_rst_sync_n),
    .core_rst_n    (core_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_wstrb  (access_wstrb),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata),
    .access_error  (access_error)
  );

  tcc_regfile u_regfile (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_wstrb  (access_wstrb),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata),
    .access_error  (access_error),
    .cfg_run       (cfg_run),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_sel_coef  (cfg_sel_coef),
    .cfg_lane      (cfg_lane),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_busy      (cfg_busy),
    .marker_differ (repeat_differ),
    .window_low    (window_low),
    .window_high   (window_high)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [QUADRANTS-1:0]                  cell_valid;
  logic [QUADRANTS-1:0]                  cell_marker;
  logic [QUADRANTS-1:0][SUM_E_W-1:0]     cell_sum_e;
  logic [QUADRANTS-1:0][SUM_ET_W-1:0]    cell_sum_et;
  logic [QUADRANTS-1:0][PART_CHAINS-1:0] quadrant_scan_out;

  tcc_quadrant u_quadrant0 (
    .core_clk     (core_clk),
    .rst_sync_n   (core_rst_sync_n),
    .dig_data     (dig_q0_data),
    .dig_valid    (dig_q0_valid),
    .dig_marker   (dig_q0_marker),
    .cfg_run      (cfg_run),
    .cfg_req      (cfg_req[0]),
    .cfg_we       (cfg_we),
    .cfg_sel_coef (cfg_sel_coef),
    .cfg_lane     (cfg_lane),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wstrb    (cfg_wstrb),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .cfg_busy     (cfg_busy[0]),
    .cell_valid   (cell_valid[0]),
    .cell_marker  (cell_marker[0]),
    .cell_sum_e   (cell_sum_e[0]),
    .cell_sum_et  (cell_sum_et[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_CHAINS +: PART_CHAINS]),
    .scan_out     (quadrant_scan_out[0])
  );

  tcc_quadrant u_quadrant1 (
    .core_clk     (core_clk),
    .rst_sync_n   (core_rst_sync_n),
    .dig_data     (dig_q1_data),
    .dig_valid    (dig_q1_valid),
    .dig_marker   (dig_q1_marker),
    .cfg_run      (cfg_run),
    .cfg_req      (cfg_req[1]),
    .cfg_we       (cfg_we),
    .cfg_sel_coef (cfg_sel_coef),
    .cfg_lane     (cfg_lane),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wstrb    (cfg_wstrb),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .cfg_busy     (cfg_busy[1]),
    .cell_valid   (cell_valid[1]),
    .cell_marker  (cell_marker[1]),
    .cell_sum_e   (cell_sum_e[1]),
    .cell_sum_et  (cell_sum_et[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_CHAINS+PART_CHAINS +: PART_CHAINS]),
    .scan_out     (quadrant_scan_out[1])
  );

  tcc_quadrant u_quadrant2 (
    .core_clk     (core_clk),
    .rst_sync_n   (core_rst_sync_n),
    .dig_data     (dig_q2_data),
    .dig_valid    (dig_q2_valid),
    .dig_marker   (dig_q2_marker),
    .cfg_run      (cfg_run),
    .cfg_req      (cfg_req[2]),
    .cfg_we       (cfg_we),
    .cfg_sel_coef (cfg_sel_coef),
    .cfg_lane     (cfg_lane),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wstrb    (cfg_wstrb),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .cfg_busy     (cfg_busy[2]),
    .cell_valid   (cell_valid[2]),
    .cell_marker  (cell_marker[2]),
    .cell_sum_e   (cell_sum_e[2]),
    .cell_sum_et  (cell_sum_et[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_CHAINS+2*PART_CHAINS +: PART_CHAINS]),
    .scan_out     (quadrant_scan_out[2])
  );

  tcc_quadrant u_quadrant3 (
    .core_clk     (core_clk),
    .rst_sync_n   (core_rst_sync_n),
    .dig_data     (dig_q3_data),
    .dig_valid    (dig_q3_valid),
    .dig_marker   (dig_q3_marker),
    .cfg_run      (cfg_run),
    .cfg_req      (cfg_req[3]),
    .cfg_we       (cfg_we),
    .cfg_sel_coef (cfg_sel_coef),
    .cfg_lane     (cfg_lane),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_wstrb    (cfg_wstrb),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .cfg_busy     (cfg_busy[3]),
    .cell_valid   (cell_valid[3]),
    .cell_marker  (cell_marker[3]),
    .cell_sum_e   (cell_sum_e[3]),
    .cell_sum_et  (cell_sum_et[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_CHAINS+3*PART_CHAINS +: PART_CHAINS]),
    .scan_out     (quadrant_scan_out[3])
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // The top chains are stitched by the flow
  assign scan_out = {quadrant_scan_out, {TOP_CHAINS{1'b0}}};

  // ==========================================================================
  // Capture and repeater
  // ==========================================================================

  // The capture registers sit at each partition's cell pins. Quadrant 0's
  // slot 0 tag then crosses the strip to the compare in front of every
  // repeater.
  logic [QUADRANTS-1:0]               capture_valid;
  logic [QUADRANTS-1:0]               capture_marker;
  logic [QUADRANTS-1:0][SUM_E_W-1:0]  capture_sum_e;
  logic [QUADRANTS-1:0][SUM_ET_W-1:0] capture_sum_et;
  logic [QUADRANTS-1:0]               capture_tag;
  logic [QUADRANTS-1:0]               repeat_valid;
  logic [QUADRANTS-1:0]               repeat_marker;
  logic [QUADRANTS-1:0][SUM_E_W-1:0]  repeat_sum_e;
  logic [QUADRANTS-1:0][SUM_ET_W-1:0] repeat_sum_et;

  assign capture_tag = capture_valid & capture_marker;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      capture_valid  <= '0;
      capture_marker <= '0;
      capture_sum_e  <= '0;
      capture_sum_et <= '0;
      repeat_valid   <= '0;
      repeat_marker  <= '0;
      repeat_sum_e   <= '0;
      repeat_sum_et  <= '0;
      repeat_differ  <= '0;
    end else begin
      capture_valid  <= cell_valid;
      capture_marker <= cell_marker;
      capture_sum_e  <= cell_sum_e;
      capture_sum_et <= cell_sum_et;
      repeat_valid   <= capture_valid;
      repeat_marker  <= capture_marker;
      repeat_sum_e   <= capture_sum_e;
      repeat_sum_et  <= capture_sum_et;
      for (int q = 1; q < QUADRANTS; q++) begin
        repeat_differ[q] <= capture_tag[q] ^ capture_tag[0];
      end
    end
  end

  // ==========================================================================
  // Dividers
  // ==========================================================================

  logic [QUADRANTS-1:0]              divided_valid;
  // only quadrant 0 frames a crossing
  // verilator lint_off UNUSEDSIGNAL
  logic [QUADRANTS-1:0]              divided_marker;
  // verilator lint_on UNUSEDSIGNAL
  logic [QUADRANTS-1:0]              divided_differ;
  logic [QUADRANTS-1:0][SUM_E_W-1:0] divided_sum_e;
  logic [QUADRANTS-1:0][TIME_W-1:0]  divided_time;

  tcc_divider u_divider0 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .in_valid   (repeat_valid[0]),
    .in_marker  (repeat_marker[0]),
    .in_differ  (1'b0),
    .in_sum_e   (repeat_sum_e[0]),
    .in_sum_et  (repeat_sum_et[0]),
    .out_valid  (divided_valid[0]),
    .out_marker (divided_marker[0]),
    .out_differ (divided_differ[0]),
    .out_sum_e  (divided_sum_e[0]),
    .out_time   (divided_time[0])
  );

  tcc_divider u_divider1 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .in_valid   (repeat_valid[1]),
    .in_marker  (repeat_marker[1]),
    .in_differ  (repeat_differ[1]),
    .in_sum_e   (repeat_sum_e[1]),
    .in_sum_et  (repeat_sum_et[1]),
    .out_valid  (divided_valid[1]),
    .out_marker (divided_marker[1]),
    .out_differ (divided_differ[1]),
    .out_sum_e  (divided_sum_e[1]),
    .out_time   (divided_time[1])
  );

  tcc_divider u_divider2 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .in_valid   (repeat_valid[2]),
    .in_marker  (repeat_marker[2]),
    .in_differ  (repeat_differ[2]),
    .in_sum_e   (repeat_sum_e[2]),
    .in_sum_et  (repeat_sum_et[2]),
    .out_valid  (divided_valid[2]),
    .out_marker (divided_marker[2]),
    .out_differ (divided_differ[2]),
    .out_sum_e  (divided_sum_e[2]),
    .out_time   (divided_time[2])
  );

  tcc_divider u_divider3 (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .in_valid   (repeat_valid[3]),
    .in_marker  (repeat_marker[3]),
    .in_differ  (repeat_differ[3]),
    .in_sum_e   (repeat_sum_e[3]),
    .in_sum_et  (repeat_sum_et[3]),
    .out_valid  (divided_valid[3]),
    .out_marker (divided_marker[3]),
    .out_differ (divided_differ[3]),
    .out_sum_e  (divided_sum_e[3]),
    .out_time   (divided_time[3])
  );

  // ==========================================================================
  // Window, ranking and frame
  // ==========================================================================

  logic                          crossing_valid;
  logic [QUADRANTS-1:0]          crossing_differ;
  logic [CELLS-1:0]              crossing_pass;
  logic [CELLS-1:0][SUM_E_W-1:0] crossing_sum_e;
  logic [CELLS-1:0][TIME_W-1:0]  crossing_time;
  logic                          frame_valid;
  logic [3:0]                    entry_valid;
  logic [3:0][CELL_W-1:0]        entry_cell;
  logic [3:0][SUM_E_W-1:0]       entry_sum_e;
  logic [3:0][TIME_W-1:0]        entry_time;

  tcc_window u_window (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .window_low      (window_low),
    .window_high     (window_high),
    .cell_valid      (divided_valid),
    .lead_marker     (divided_marker[0]),
    .cell_differ     (divided_differ),
    .cell_sum_e      (divided_sum_e),
    .cell_time       (divided_time),
    .crossing_valid  (crossing_valid),
    .crossing_differ (crossing_differ),
    .crossing_pass   (crossing_pass),
    .crossing_sum_e  (crossing_sum_e),
    .crossing_time   (crossing_time)
  );

  tcc_rank u_rank (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .crossing_valid  (crossing_valid),
    .crossing_differ (crossing_differ),
    .crossing_pass   (crossing_pass),
    .crossing_sum_e  (crossing_sum_e),
    .crossing_time   (crossing_time),
    .frame_valid     (frame_valid),
    .entry_valid     (entry_valid),
    .entry_cell      (entry_cell),
    .entry_sum_e     (entry_sum_e),
    .entry_time      (entry_time)
  );

  tcc_formatter u_formatter (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .frame_valid (frame_valid),
    .entry_valid (entry_valid),
    .entry_cell  (entry_cell),
    .entry_sum_e (entry_sum_e),
    .entry_time  (entry_time),
    .ser_frame   (ser_frame),
    .ser_valid   (ser_valid)
  );

endmodule
