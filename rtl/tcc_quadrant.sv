// ============================================================================
// tcc_quadrant.sv : quadrant partition, lanes and cell sums
// ============================================================================

module tcc_quadrant
  import tcc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_sync_n,
  // south edge
  input  logic [DATA_W-1:0]    dig_data,
  input  logic                 dig_valid,
  input  logic                 dig_marker,
  // configuration port
  input  logic                 cfg_run,
  input  logic                 cfg_req,
  input  logic                 cfg_we,
  input  logic                 cfg_sel_coef,
  input  logic [2:0]           cfg_lane,
  input  logic [8:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  input  logic [3:0]           cfg_wstrb,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,
  output logic                 cfg_busy,
  // cells to the top
  output logic                 cell_valid,
  output logic                 cell_marker,
  output logic [SUM_E_W-1:0]   cell_sum_e,
  output logic [SUM_ET_W-1:0]  cell_sum_et,
  // scan, chains are stitched in the flow
  input  logic                 scan_en,
  input  logic                 test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0] scan_out
);

  logic                            run;
  logic                            pipeline_active;
  logic [LANES-1:0]                lane_active;
  logic                            accum_active;

  logic [LANES-1:0]                coef_req;
  logic                            coef_write;
  logic [COEF_ADDR_W-1:0]          coef_addr;
  logic [31:0]                     coef_wdata;
  logic [3:0]                      coef_wstrb;
  logic [LANES-1:0][31:0]          coef_word;

  logic                            gain_write;
  logic [3:0]                      gain_channel;
  logic [GAIN_W-1:0]               gain_wdata;
  logic [1:0]                      gain_wstrb;
  logic [CHANNELS-1:0][GAIN_W-1:0] gain;

  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][EC_W-1:0]      lane_ec;
  logic [LANES-1:0][ET_W-1:0]      lane_et;

  // ==========================================================================
  // Input register and slot count
  // ==========================================================================

  logic              crossing_open;
  logic              crossing_run;
  logic [1:0]        word_slot;
  logic              word_valid;
  logic              word_marker;
  logic [DATA_W-1:0] word_data;

  logic              marked;
  logic              counted_open;
  logic              next_open;
  logic              next_run;
  logic [1:0]        next_slot;

  assign marked = dig_valid && dig_marker;

  // A marked word starts slot 0, and RUN is sampled only there. While RUN
  // is 0 a marked word inside a counted crossing before its slot 2 starts
  // nothing: it is that slot's word, and the crossing runs to its end. A
  // crossing that starts with RUN at 0 still counts its slots, so that its
  // later words are not taken for the crossing that it interrupted.
  assign counted_open = crossing_open && crossing_run && (word_slot != 2'd2);

  always_comb begin
    next_open = 1'b0;
    next_run  = 1'b0;
    next_slot = 2'd0;
    if (marked && (run || !counted_open)) begin
      next_open = 1'b1;
      next_run  = run;
    end else if (crossing_open && (word_slot != 2'd2)) begin
      next_open = 1'b1;
      next_run  = crossing_run;
      next_slot = word_slot + 2'd1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      crossing_open <= 1'b0;
      crossing_run  <= 1'b0;
      word_slot     <= '0;
      word_valid    <= 1'b0;
      word_marker   <= 1'b0;
      word_data     <= '0;
    end else begin
      crossing_open <= next_open;
      crossing_run  <= next_run;
      word_slot     <= next_slot;
      word_valid    <= next_run && dig_valid;
      word_marker   <= marked && run;
      word_data     <= dig_data;
    end
  end

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  assign pipeline_active = crossing_run | word_valid | (|lane_active) | accum_active;

  tcc_quadrant_cfg u_cfg (
    .core_clk        (core_clk),
    .rst_sync_n      (rst_sync_n),
    .cfg_run         (cfg_run),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_sel_coef    (cfg_sel_coef),
    .cfg_lane        (cfg_lane),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_busy        (cfg_busy),
    .run             (run),
    .pipeline_active (pipeline_active),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_wstrb      (coef_wstrb),
    .coef_word       (coef_word),
    .gain_write      (gain_write),
    .gain_channel    (gain_channel),
    .gain_wdata      (gain_wdata),
    .gain_wstrb      (gain_wstrb),
    .gain            (gain)
  );

  tcc_gain_regs u_gain_regs (
    .core_clk   (core_clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .write      (gain_write),
    .channel    (gain_channel),
    .wdata      (gain_wdata),
    .wstrb      (gain_wstrb),
    .gain       (gain)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [SLOTS-1:0][GAIN_W-1:0] lane_gain;

    // channel LANES x slot + lane
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign lane_gain[slot] = gain[LANES * slot + lane];
    end

    tcc_lane u_lane (
      .core_clk   (core_clk),
      .rst_sync_n (rst_sync_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .run        (run),
      .word_valid (word_valid),
      .word_slot  (word_slot),
      .word       (word_data[WORD_W * lane +: WORD_W]),
      .gain       (lane_gain),
      .coef_req   (coef_req[lane]),
      .coef_write (coef_write),
      .coef_addr  (coef_addr),
      .coef_wdata (coef_wdata),
      .coef_wstrb (coef_wstrb),
      .coef_word  (coef_word[lane]),
      .active     (lane_active[lane]),
      .out_valid  (lane_valid[lane]),
      .out_ec     (lane_ec[lane]),
      .out_et     (lane_et[lane])
    );

  end

  // ==========================================================================
  // Cell sums
  // ==========================================================================

  tcc_cell_accum u_cell_accum (
    .core_clk    (core_clk),
    .rst_sync_n  (rst_sync_n),
    .word_marker (word_marker),
    .lane_valid  (lane_valid),
    .lane_ec     (lane_ec),
    .lane_et     (lane_et),
    .active      (accum_active),
    .cell_valid  (cell_valid),
    .cell_marker (cell_marker),
    .cell_sum_e  (cell_sum_e),
    .cell_sum_et (cell_sum_et)
  );

  assign scan_out = '0;

endmodule
