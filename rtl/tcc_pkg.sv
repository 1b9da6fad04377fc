// ============================================================================
// tcc_pkg.sv : size parameter and derived widths
// ============================================================================

package tcc_pkg;

  // size parameter
  parameter int LANES = 4;

  // derived sizes
  localparam int QUADRANTS   = 4;
  localparam int SLOTS       = 3;
  localparam int CHANNELS    = SLOTS * LANES;
  localparam int LANE_BITS   = $clog2(LANES);
  localparam int WORD_W      = 22;
  localparam int DATA_W      = WORD_W * LANES;
  localparam int EC_W        = 14;
  localparam int ET_W        = 24;
  localparam int SUM_E_W     = EC_W + LANE_BITS;
  localparam int SUM_ET_W    = ET_W + LANE_BITS;
  localparam int TIME_W      = 10;
  localparam int GAIN_W      = 12;
  localparam int COEF_ADDR_W = 9;
  localparam int CELLS       = QUADRANTS * SLOTS;
  localparam int CELL_W      = 4;
  localparam int LATENCY     = 32;

  // scan chains
  localparam int PART_CHAINS = 2;
  localparam int TOP_CHAINS  = 3;
  localparam int SCAN_CHAINS = TOP_CHAINS + QUADRANTS * PART_CHAINS;

endpackage
