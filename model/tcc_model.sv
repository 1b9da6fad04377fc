// ============================================================================
// tcc_model.sv : bit-exact reference model of Hoheria-TCC
// ============================================================================

package tcc_model_pkg;

  // ==========================================================================
  // Sizes and types
  // ==========================================================================

  localparam int LANE_COUNT     = tcc_pkg::LANES;
  localparam int QUADRANT_COUNT = 4;
  localparam int SLOT_COUNT     = 3;
  localparam int CHANNEL_COUNT  = SLOT_COUNT * LANE_COUNT;
  localparam int CELL_COUNT     = QUADRANT_COUNT * SLOT_COUNT;
  localparam int WORD_BITS      = 22;
  localparam int DATA_BITS      = WORD_BITS * LANE_COUNT;
  localparam int GAIN_BITS      = 12;
  localparam int TIME_BITS      = 10;
  localparam int SUM_E_BITS     = 14 + $clog2(LANE_COUNT);
  localparam int SUM_ET_BITS    = 24 + $clog2(LANE_COUNT);
  localparam int COEF_WORDS     = 512;
  localparam int FRAME_BITS     = 128;
  localparam int ENTRY_BITS     = 31;
  localparam int ENTRY_COUNT    = 4;
  localparam int FRAME_LATENCY  = 32;
  localparam int TIME_MAX       = 1023;
  localparam int SUM_FIELD_MAX  = 65535;

  typedef logic [FRAME_BITS-1:0]  frame_t;
  typedef logic [ENTRY_BITS-1:0]  entry_t;
  typedef logic [SUM_E_BITS-1:0]  sum_e_t;
  typedef logic [SUM_ET_BITS-1:0] sum_et_t;
  typedef logic [TIME_BITS-1:0]   time_t;

  typedef logic [CELL_COUNT-1:0][SUM_E_BITS-1:0]  cell_sum_e_t;
  typedef logic [CELL_COUNT-1:0][SUM_ET_BITS-1:0] cell_sum_et_t;

  typedef logic [LANE_COUNT-1:0][GAIN_BITS-1:0] lane_gains_t;
  typedef logic [LANE_COUNT-1:0][31:0]          lane_coefs_t;

  // Framing state of quadrant 0, one step per sampled cycle
  typedef struct packed {
    logic       active;
    logic       counted;
    logic [1:0] slot;
  } framer_t;

  typedef struct packed {
    logic       in_crossing;
    logic [1:0] slot;
    logic       start;
    logic       interrupted;
    logic       complete;
  } framer_step_t;

  // ==========================================================================
  // Channel word fields
  // ==========================================================================

  function automatic logic [11:0] word_energy(logic [WORD_BITS-1:0] word);
    return word[11:0];
  endfunction

  function automatic logic [9:0] word_toa(logic [WORD_BITS-1:0] word);
    return word[21:12];
  endfunction

  function automatic logic [WORD_BITS-1:0] make_word(logic [11:0] energy, logic [9:0] toa);
    return {toa, energy};
  endfunction

  // Coefficient word of the channel's segment
  function automatic logic [8:0] coef_address(int slot, logic [11:0] energy);
    return 9'(128 * slot + int'(energy[11:5]));
  endfunction

  function automatic logic [31:0] make_coef(int c2, int c1, int c0);
    logic [9:0]  field2;
    logic [10:0] field1;
    logic [10:0] field0;
    field2 = 10'(c2);
    field1 = 11'(c1);
    field0 = 11'(c0);
    return {field2, field1, field0};
  endfunction

  // ==========================================================================
  // Lane arithmetic
  // ==========================================================================

  function automatic int unsigned calibrated_energy(logic [11:0] energy, logic [GAIN_BITS-1:0] gain);
    int unsigned product;
    product = int'(energy) * int'(gain);
    return product >> 10;
  endfunction

  // Horner's rule, x = E, with an arithmetic shift of 12 after each multiply
  function automatic int walk(logic [11:0] energy, logic [31:0] coef);
    int x;
    int c2;
    int c1;
    int c0;
    int h1;
    x  = int'(energy);
    c2 = int'($signed(coef[31:22]));
    c1 = int'($signed(coef[21:11]));
    c0 = int'($signed(coef[10:0]));
    h1 = c1 + ((x * c2) >>> 12);
    return c0 + ((x * h1) >>> 12);
  endfunction

  function automatic int unsigned corrected_time(logic [9:0] toa, int walk_value);
    int t;
    t = int'(toa) - walk_value;
    if (t < 0) t = 0;
    if (t > TIME_MAX) t = TIME_MAX;
    return int'(t);
  endfunction

  // Ec and Ec x t of one channel word; a word that is not valid has zero energy
  function automatic void lane_result(input logic [WORD_BITS-1:0] word, input logic valid,
                                      input logic [GAIN_BITS-1:0] gain, input logic [31:0] coef,
                                      output int unsigned energy_out, output int unsigned energy_time);
    int unsigned ec;
    int unsigned t;
    if (!valid) begin
      energy_out  = 0;
      energy_time = 0;
      return;
    end
    ec          = calibrated_energy(word_energy(word), gain);
    t           = corrected_time(word_toa(word), walk(word_energy(word), coef));
    energy_out  = ec;
    energy_time = ec * t;
  endfunction

  // ==========================================================================
  // Cell sums and division
  // ==========================================================================

  function automatic void cell_sums(input logic [DATA_BITS-1:0] words, input logic valid,
                                    input lane_gains_t gains, input lane_coefs_t coefs,
                                    output sum_e_t sum_e, output sum_et_t sum_et);
    longint unsigned total_e;
    longint unsigned total_et;
    int unsigned     ec;
    int unsigned     et;
    total_e  = 0;
    total_et = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_result(words[WORD_BITS*lane +: WORD_BITS], valid, gains[lane], coefs[lane], ec, et);
      total_e  += ec;
      total_et += et;
    end
    sum_e  = SUM_E_BITS'(total_e);
    sum_et = SUM_ET_BITS'(total_et);
  endfunction

  function automatic time_t weighted_time(sum_e_t sum_e, sum_et_t sum_et);
    longint unsigned quotient;
    if (sum_e == 0) return '0;
    quotient = longint'(sum_et) / longint'(sum_e);
    return TIME_BITS'(quotient);
  endfunction

  // ==========================================================================
  // Window and ranking
  // ==========================================================================

  function automatic logic cell_passes(sum_e_t sum_e, time_t cell_time, logic left_out,
                                       logic [9:0] low, logic [9:0] high);
    return (sum_e != 0) && (cell_time >= low) && (cell_time <= high) && !left_out;
  endfunction

  function automatic logic [15:0] saturated_sum(sum_e_t sum_e);
    if (longint'(sum_e) > SUM_FIELD_MAX) return 16'hffff;
    return 16'(sum_e);
  endfunction

  function automatic entry_t make_entry(int cell_index, sum_e_t sum_e, time_t cell_time);
    return {1'b1, 4'(cell_index), saturated_sum(sum_e), cell_time};
  endfunction

  // Quadrant q differs when it starts a crossing and quadrant 0 does not, or
  // the other way round; nothing starts while RUN is 0.
  function automatic logic quadrant_differs(logic valid_q, logic marker_q, logic valid_0, logic marker_0,
                                            logic run);
    return run && ((valid_q && marker_q) != (valid_0 && marker_0));
  endfunction

  function automatic logic [3:0] next_count(logic [3:0] count);
    return count + 1'b1;
  endfunction

  // Frame of one crossing from its twelve cell sums
  function automatic frame_t make_frame(logic [3:0] count,
                                        cell_sum_e_t sum_e, cell_sum_et_t sum_et,
                                        logic [QUADRANT_COUNT-1:0] left_out,
                                        logic [9:0] low, logic [9:0] high);
    frame_t                frame;
    time_t                 cell_time [CELL_COUNT];
    logic [CELL_COUNT-1:0] candidate;
    int                    best;

    for (int cell_index = 0; cell_index < CELL_COUNT; cell_index++) begin
      cell_time[cell_index] = weighted_time(sum_e[cell_index], sum_et[cell_index]);
      candidate[cell_index] = cell_passes(sum_e[cell_index], cell_time[cell_index], left_out[cell_index / SLOT_COUNT], low, high);
    end

    frame = '0;
    frame[127:124] = count;

    // Highest sum first; a later cell wins only with a strictly larger sum
    for (int entry = 0; entry < ENTRY_COUNT; entry++) begin
      best = -1;
      for (int cell_index = 0; cell_index < CELL_COUNT; cell_index++) begin
        if (candidate[cell_index] && (best < 0 || sum_e[cell_index] > sum_e[best])) best = cell_index;
      end
      if (best >= 0) begin
        frame[123 - ENTRY_BITS*entry -: ENTRY_BITS] = make_entry(best, sum_e[best], cell_time[best]);
        candidate[best] = 1'b0;
      end
    end
    return frame;
  endfunction

  // ==========================================================================
  // Crossing framing on quadrant 0
  // ==========================================================================

  // One sampled cycle of quadrant 0. A marked valid word opens a new crossing,
  // counted when RUN is 1, and ends the one it interrupts. While RUN is 0 it
  // starts nothing inside a counted crossing, which runs to its end.
  function automatic framer_step_t framer_step(inout framer_t state, input logic valid_0,
                                               input logic marker_0, input logic run);
    framer_step_t step;
    step = '0;

    if (valid_0 && marker_0 && (run || !(state.active && state.counted))) begin
      step.interrupted = state.active && state.counted;
      step.start       = run;
      step.in_crossing = run;
      step.slot        = 2'd0;
      state.active     = 1'b1;
      state.counted    = run;
      state.slot       = 2'd0;
    end else if (state.active) begin
      state.slot       = state.slot + 2'd1;
      step.in_crossing = state.counted;
      step.slot        = state.slot;
      if (state.slot == 2'd2) begin
        step.complete = state.counted;
        state.active  = 1'b0;
        state.counted = 1'b0;
      end
    end
    return step;
  endfunction

endpackage
