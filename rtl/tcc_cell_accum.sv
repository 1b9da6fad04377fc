// ============================================================================
// tcc_cell_accum.sv : cell sums over the lanes and output register
// ============================================================================

module tcc_cell_accum
  import tcc_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_sync_n,
  // slot 0 tag from the input register
  input  logic                         word_marker,
  // lane results
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES-1:0][EC_W-1:0]   lane_ec,
  input  logic [LANES-1:0][ET_W-1:0]   lane_et,
  output logic                         active,
  // cell to the top
  output logic                         cell_valid,
  output logic                         cell_marker,
  output logic [SUM_E_W-1:0]           cell_sum_e,
  output logic [SUM_ET_W-1:0]          cell_sum_et
);

  localparam int LANE_STAGES = 10;

  // ==========================================================================
  // Marker delay to line up with the lane results
  // ==========================================================================

  logic [LANE_STAGES:1] marker_delay;

  always_ff @(posedge core_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      marker_delay <= '0;
    end else begin
      marker_delay <= {marker_delay[LANE_STAGES-1:1], word_marker};
    end
  end

  // ==========================================================================
  // Edge 11: sums over the even and the odd lanes
  // ==========================================================================

  // The lanes arrive from the whole height of the partition, so edge 11 adds
  // only half of them and the last addition moves to edge 12.
  logic                sum_valid;
  logic                sum_marker;
  logic [SUM_E_W-1:0]  sum_e_even;
  logic [SUM_E_W-1:0]  sum_e_odd;
  logic [SUM_ET_W-1:0] sum_et_even;
  logic [SUM_ET_W-1:0] sum_et_odd;
  logic [SUM_E_W-1:0]  even_e_next;
  logic [SUM_E_W-1:0]  odd_e_next;
  logic [SUM_ET_W-1:0] even_et_next;
  logic [SUM_ET_W-1:0] odd_et_next;

  always_comb begin
    even_e_next  = '0;
    odd_e_next   = '0;
    even_et_next = '0;
    odd_et_next  = '0;
    for (int lane = 0; lane < LANES; lane += 2) begin
      even_e_next  = even_e_next + SUM_E_W'(lane_ec[lane]);
      even_et_next = even_et_next + SUM_ET_W'(lane_et[lane]);
    end
    for (int lane = 1; lane < LANES; lane += 2) begin
      odd_e_next   = odd_e_next + SUM_E_W'(lane_ec[lane]);
      odd_et_next  = odd_et_next + SUM_ET_W'(lane_et[lane]);
    end
  end

  always_ff @(posedge core_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      sum_valid   <= 1'b0;
      sum_marker  <= 1'b0;
      sum_e_even  <= '0;
      sum_e_odd   <= '0;
      sum_et_even <= '0;
      sum_et_odd  <= '0;
    end else begin
      sum_valid   <= |lane_valid;
      sum_marker  <= marker_delay[LANE_STAGES];
      sum_e_even  <= even_e_next;
      sum_e_odd   <= odd_e_next;
      sum_et_even <= even_et_next;
      sum_et_odd  <= odd_et_next;
    end
  end

  // ==========================================================================
  // Edge 12: cell sums and output register
  // ==========================================================================

  // sums read 0 without a valid cell
  always_ff @(posedge core_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      cell_valid  <= 1'b0;
      cell_marker <= 1'b0;
      cell_sum_e  <= '0;
      cell_sum_et <= '0;
    end else begin
      cell_valid  <= sum_valid;
      cell_marker <= sum_marker;
      cell_sum_e  <= sum_valid ? sum_e_even + sum_e_odd : '0;
      cell_sum_et <= sum_valid ? sum_et_even + sum_et_odd : '0;
    end
  end

  assign active = sum_valid | cell_valid;

endmodule
