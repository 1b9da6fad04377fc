// ============================================================================
// tcc_rank.sv : top four of the twelve cells of a crossing
// ============================================================================

module tcc_rank
  import tcc_pkg::*;
#(
  localparam int ENTRIES = 4
) (
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            test_mode,
  // crossing from the window stage
  input  logic                            crossing_valid,
  input  logic [QUADRANTS-1:0]            crossing_differ,
  input  logic [CELLS-1:0]                crossing_pass,
  input  logic [CELLS-1:0][SUM_E_W-1:0]   crossing_sum_e,
  input  logic [CELLS-1:0][TIME_W-1:0]    crossing_time,
  // ranked entries, highest energy first
  output logic                            frame_valid,
  output logic [ENTRIES-1:0]              entry_valid,
  output logic [ENTRIES-1:0][CELL_W-1:0]  entry_cell,
  output logic [ENTRIES-1:0][SUM_E_W-1:0] entry_sum_e,
  output logic [ENTRIES-1:0][TIME_W-1:0]  entry_time
);

  localparam int PAIRS = CELLS * (CELLS - 1) / 2;

  // pair (i, j) with i < j, numbered row by row
  function automatic int pair_index(int i, int j);
    return i * (CELLS - 1) - i * (i - 1) / 2 + (j - i - 1);
  endfunction

  // ==========================================================================
  // Valid flags
  // ==========================================================================

  logic compare_valid;
  logic select_valid;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      select_valid  <= 1'b0;
      frame_valid   <= 1'b0;
    end else begin
      compare_valid <= crossing_valid;
      select_valid  <= compare_valid;
      frame_valid   <= select_valid;
    end
  end

  // ==========================================================================
  // Stage 1: pairwise compare
  // ==========================================================================

  logic                          compare_gclk;
  logic [CELLS-1:0]              next_eligible;
  logic [PAIRS-1:0]              next_not_lower;
  logic [CELLS-1:0]              eligible;
  logic [PAIRS-1:0]              not_lower;
  logic [CELLS-1:0][SUM_E_W-1:0] cell_sum_e;
  logic [CELLS-1:0][TIME_W-1:0]  cell_time;

  for (genvar i = 0; i < CELLS; i++) begin : gen_compare
    assign next_eligible[i] = crossing_pass[i] & ~crossing_differ[i / SLOTS];
    for (genvar j = i + 1; j < CELLS; j++) begin : gen_pair
      assign next_not_lower[pair_index(i, j)] = crossing_sum_e[i] >= crossing_sum_e[j];
    end
  end

  tcc_clock_gate u_compare_gate (
    .clk       (core_clk),
    .enable    (crossing_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (compare_gclk)
  );

  // Cell fields are read again by stage 3 from these registers. They hold
  // until the next crossing, which completes three cycles later at the
  // earliest.
  always_ff @(posedge compare_gclk or negedge rst_n) begin
    if (!rst_n) begin
      eligible   <= '0;
      not_lower  <= '0;
      cell_sum_e <= '0;
      cell_time  <= '0;
    end else begin
      eligible   <= next_eligible;
      not_lower  <= next_not_lower;
      cell_sum_e <= crossing_sum_e;
      cell_time  <= crossing_time;
    end
  end

  // ==========================================================================
  // Stage 2: rank count and select
  // ==========================================================================

  // A cell is ahead of cell i when it is eligible and has a larger sum_e,
  // or an equal sum_e and a lower index.
  logic                          select_gclk;
  logic [ENTRIES-1:0][CELLS-1:0] next_select;
  logic [ENTRIES-1:0][CELLS-1:0] select;

  for (genvar i = 0; i < CELLS; i++) begin : gen_rank
    logic [CELLS-1:0]  ahead;
    logic [CELL_W-1:0] ahead_count;

    for (genvar j = 0; j < CELLS; j++) begin : gen_ahead
      if (j < i) begin : gen_lower
        assign ahead[j] = eligible[j] & not_lower[pair_index(j, i)];
      end else if (j > i) begin : gen_higher
        assign ahead[j] = eligible[j] & ~not_lower[pair_index(i, j)];
      end else begin : gen_self
        assign ahead[j] = 1'b0;
      end
    end

    always_comb begin
      ahead_count = '0;
      for (int j = 0; j < CELLS; j++) begin
        ahead_count = ahead_count + CELL_W'(ahead[j]);
      end
    end

    for (genvar k = 0; k < ENTRIES; k++) begin : gen_select
      assign next_select[k][i] = eligible[i] & (ahead_count == CELL_W'(k));
    end
  end

  tcc_clock_gate u_select_gate (
    .clk       (core_clk),
    .enable    (compare_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (select_gclk)
  );

  always_ff @(posedge select_gclk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= next_select;
    end
  end

  // ==========================================================================
  // Stage 3: entry multiplexer
  // ==========================================================================

  logic                            entry_gclk;
  logic [ENTRIES-1:0]              next_valid;
  logic [ENTRIES-1:0][CELL_W-1:0]  next_cell;
  logic [ENTRIES-1:0][SUM_E_W-1:0] next_sum_e;
  logic [ENTRIES-1:0][TIME_W-1:0]  next_time;

  // one-hot select, so an empty entry comes out all zero
  for (genvar k = 0; k < ENTRIES; k++) begin : gen_entry
    logic [CELLS-1:0]   row;
    logic [CELL_W-1:0]  cell_index;
    logic [SUM_E_W-1:0] sum_e;
    logic [TIME_W-1:0]  time_value;

    assign row = select[k];

    always_comb begin
      cell_index = '0;
      sum_e      = '0;
      time_value = '0;
      for (int i = 0; i < CELLS; i++) begin
        if (row[i]) begin
          cell_index = cell_index | CELL_W'(i);
          sum_e      = sum_e | cell_sum_e[i];
          time_value = time_value | cell_time[i];
        end
      end
    end

    assign next_valid[k] = row != '0;
    assign next_cell[k]  = cell_index;
    assign next_sum_e[k] = sum_e;
    assign next_time[k]  = time_value;
  end

  tcc_clock_gate u_entry_gate (
    .clk       (core_clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (entry_gclk)
  );

  always_ff @(posedge entry_gclk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_cell  <= '0;
      entry_sum_e <= '0;
      entry_time  <= '0;
    end else begin
      entry_valid <= next_valid;
      entry_cell  <= next_cell;
      entry_sum_e <= next_sum_e;
      entry_time  <= next_time;
    end
  end

endmodule
