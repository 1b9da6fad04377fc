// ============================================================================
// tcc_window.sv : slot count, window limits and pass flags
// ============================================================================

module tcc_window
  import tcc_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,
  // limits from the register file
  input  logic [TIME_W-1:0]                 window_low,
  input  logic [TIME_W-1:0]                 window_high,
  // cells from the dividers
  input  logic [QUADRANTS-1:0]              cell_valid,
  input  logic                              lead_marker,
  input  logic [QUADRANTS-1:0]              cell_differ,
  input  logic [QUADRANTS-1:0][SUM_E_W-1:0] cell_sum_e,
  input  logic [QUADRANTS-1:0][TIME_W-1:0]  cell_time,
  // crossing to the ranking
  output logic                              crossing_valid,
  output logic [QUADRANTS-1:0]              crossing_differ,
  output logic [CELLS-1:0]                  crossing_pass,
  output logic [CELLS-1:0][SUM_E_W-1:0]     crossing_sum_e,
  output logic [CELLS-1:0][TIME_W-1:0]      crossing_time
);

  // ==========================================================================
  // Slot count
  // ==========================================================================

  // Quadrant 0 frames every crossing. A marker in slot 1 or 2 restarts the
  // count, so the interrupted crossing never completes.
  logic slot_zero;
  logic after_slot_zero;
  logic after_slot_one;

  assign slot_zero = cell_valid[0] & lead_marker;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      after_slot_zero <= 1'b0;
      after_slot_one  <= 1'b0;
      crossing_valid  <= 1'b0;
    end else begin
      after_slot_zero <= slot_zero;
      after_slot_one  <= after_slot_zero & ~slot_zero;
      crossing_valid  <= after_slot_one & ~slot_zero;
    end
  end

  // ==========================================================================
  // Window limits
  // ==========================================================================

  // Slot 0 is judged against the live limits as they are copied, and slots
  // 1 and 2 against the copy, so a crossing sees one window.
  logic [TIME_W-1:0] low_copy;
  logic [TIME_W-1:0] high_copy;
  logic [TIME_W-1:0] low_used;
  logic [TIME_W-1:0] high_used;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_copy  <= '0;
      high_copy <= '1;
    end else if (slot_zero) begin
      low_copy  <= window_low;
      high_copy <= window_high;
    end
  end

  assign low_used  = slot_zero ? window_low : low_copy;
  assign high_used = slot_zero ? window_high : high_copy;

  // ==========================================================================
  // Pass flags
  // ==========================================================================

  logic [QUADRANTS-1:0] pass;

  for (genvar q = 0; q < QUADRANTS; q++) begin : gen_pass
    assign pass[q] = cell_valid[q]
                   & (cell_sum_e[q] != '0)
                   & (cell_time[q] >= low_used)
                   & (cell_time[q] <= high_used);
  end

  // ==========================================================================
  // Slot rows and differ flags
  // ==========================================================================

  // Each cycle's cells move down three rows, so when slot 2 is loaded the
  // oldest row holds slot 0.
  logic [SLOTS-1:0][QUADRANTS-1:0]              row_pass;
  logic [SLOTS-1:0][QUADRANTS-1:0][SUM_E_W-1:0] row_sum_e;
  logic [SLOTS-1:0][QUADRANTS-1:0][TIME_W-1:0]  row_time;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pass        <= '0;
      row_sum_e       <= '0;
      row_time        <= '0;
      crossing_differ <= '0;
    end else begin
      row_pass  <= {row_pass[SLOTS-2:0], pass};
      row_sum_e <= {row_sum_e[SLOTS-2:0], cell_sum_e};
      row_time  <= {row_time[SLOTS-2:0], cell_time};
      if (slot_zero) begin
        crossing_differ <= cell_differ;
      end else begin
        crossing_differ <= crossing_differ | cell_differ;
      end
    end
  end

  // cell index is 3 x quadrant + slot
  for (genvar q = 0; q < QUADRANTS; q++) begin : gen_quadrant
    for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
      assign crossing_pass[SLOTS*q+s]  = row_pass[SLOTS-1-s][q];
      assign crossing_sum_e[SLOTS*q+s] = row_sum_e[SLOTS-1-s][q];
      assign crossing_time[SLOTS*q+s]  = row_time[SLOTS-1-s][q];
    end
  end

endmodule
