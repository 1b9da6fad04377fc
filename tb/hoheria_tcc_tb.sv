// ============================================================================
// hoheria_tcc_tb.sv : self-checking top-level testbench of Hoheria-TCC
// ============================================================================

module hoheria_tcc_tb;

  import tcc_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [16:0] ADDR_CTRL   = 17'h00000;
  localparam logic [16:0] ADDR_STATUS = 17'h00004;
  localparam logic [16:0] ADDR_WINDOW = 17'h00008;
  localparam logic [16:0] ADDR_INFO   = 17'h0000c;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int EXPECT_OKAY   = 0;
  localparam int EXPECT_SLVERR = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int REG_NONE   = 0;
  localparam int REG_CTRL   = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_WINDOW = 3;
  localparam int REG_INFO   = 4;
  localparam int REG_GAIN   = 5;
  localparam int REG_COEF   = 6;

  localparam int CHANGE_RUN    = 0;
  localparam int CHANGE_WINDOW = 1;
  localparam int CHANGE_GAIN   = 2;

  localparam int BUSY_ZERO    = 0;
  localparam int BUSY_ONE     = 1;
  localparam int BUSY_UNKNOWN = 2;

  localparam longint NEVER             = 64'sh3fff_ffff_ffff_ffff;
  localparam int     SETTLE_CYCLES     = 48;
  localparam int     AXI_TIMEOUT       = 300;
  localparam int     WATCHDOG_CYCLES   = 200000;
  localparam int     MAX_ERRORS        = 20;
  localparam int     MAX_AMBIGUOUS     = 5;
  localparam int     MAX_CANDIDATES    = 8;
  localparam int     RESET_CYCLES      = 8;
  localparam int     CORE_RESET_STAGES = 4;
  localparam int     AXI_RESET_STAGES  = 2;
  localparam int     SWEEP_CYCLES      = 24;
  localparam int     FALL_SWEEP_CYCLES = 14;

  localparam logic [31:0] INFO_VALUE   = {16'd0, 8'(FRAME_LATENCY), 4'(QUADRANT_COUNT), 4'(LANE_COUNT)};
  localparam logic [11:0] GAIN_RESET   = 12'd1024;
  localparam logic [9:0]  HIGH_RESET   = 10'd1023;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic                                                        run;
    logic [9:0]                                                  low;
    logic [9:0]                                                  high;
    logic [QUADRANT_COUNT-1:0][CHANNEL_COUNT-1:0][GAIN_BITS-1:0] gains;
  } config_t;

  typedef struct {
    int          id;
    int          kind;
    int          quadrant;
    int          channel;
    logic [31:0] old_image;
    logic [31:0] new_image;
    longint      accept_edge;
    longint      done_edge;
    bit          void_entry;
  } change_t;

  typedef struct packed {
    logic [QUADRANT_COUNT-1:0][DATA_BITS-1:0] data;
    logic [QUADRANT_COUNT-1:0]                valid;
    logic [QUADRANT_COUNT-1:0]                marker;
  } cycle_t;

  typedef cycle_t crossing_cycles_t [SLOT_COUNT];

  typedef logic [QUADRANT_COUNT-1:0][SLOT_COUNT-1:0][DATA_BITS-1:0]       crossing_data_t;
  typedef logic [QUADRANT_COUNT-1:0][SLOT_COUNT-1:0][LANE_COUNT-1:0][31:0] crossing_coefs_t;

  typedef struct {
    longint                                     start_edge;
    crossing_data_t                             data;
    logic [QUADRANT_COUNT-1:0][SLOT_COUNT-1:0]  valid;
    logic [QUADRANT_COUNT-1:0]                  left_out;
    logic [QUADRANT_COUNT-1:0]                  left_either;
    crossing_coefs_t                            coefs;
    bit                                         may_drop;
    bit                                         evaluated;
    bit                                         can_send;
    bit                                         can_skip;
    int                                         candidate_count;
    logic [MAX_CANDIDATES-1:0][FRAME_BITS-1:0]  candidates;
    longint                                     fall_edge;
    bit                                         must_send;
  } crossing_t;

  typedef struct {
    int kind;
    int quadrant;
    int channel;
    int lane;
    int word;
  } target_t;

  typedef struct {
    bit          do_write;
    bit          do_read;
    logic [16:0] waddr;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic [16:0] raddr;
    int          read_lead;
    int          data_delay;
    bit          write_after_read;
    bit          aborted;
    longint      aw_edge;
    longint      ar_edge;
    longint      b_first_edge;
    longint      b_edge;
    longint      r_first_edge;
    longint      r_edge;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    int          write_rule;
    int          read_rule;
    logic [31:0] read_value;
    logic [31:0] read_care;
    int          change_id;
    int          change_epoch;
    int          core_resets;
    bit          write_in_reset;
    bit          read_in_reset;
  } axi_op_t;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic        core_clk;
  logic        axi_clk;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  logic [QUADRANT_COUNT-1:0][DATA_BITS-1:0] dig_data;
  logic [QUADRANT_COUNT-1:0]                dig_valid;
  logic [QUADRANT_COUNT-1:0]                dig_marker;

  logic [FRAME_BITS-1:0] ser_frame;
  logic                  ser_valid;

  // These inputs are written from class methods. Verilator counts such a
  // write as no run-time write, so a netlist's gate fed only by them is never
  // evaluated again; marking them public keeps that logic live.
  logic        scan_en /*verilator public*/;
  logic        test_mode /*verilator public*/;
  logic [16:0] s_axi_awaddr /*verilator public*/;
  logic        s_axi_awvalid /*verilator public*/;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata /*verilator public*/;
  logic [3:0]  s_axi_wstrb /*verilator public*/;
  logic        s_axi_wvalid /*verilator public*/;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready /*verilator public*/;
  logic [16:0] s_axi_araddr /*verilator public*/;
  logic        s_axi_arvalid /*verilator public*/;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready /*verilator public*/;

  hoheria_tcc dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dig_q0_data   (dig_data[0]),
    .dig_q0_valid  (dig_valid[0]),
    .dig_q0_marker (dig_marker[0]),
    .dig_q1_data   (dig_data[1]),
    .dig_q1_valid  (dig_valid[1]),
    .dig_q1_marker (dig_marker[1]),
    .dig_q2_data   (dig_data[2]),
    .dig_q2_valid  (dig_valid[2]),
    .dig_q2_marker (dig_marker[2]),
    .dig_q3_data   (dig_data[3]),
    .dig_q3_valid  (dig_valid[3]),
    .dig_q3_marker (dig_marker[3]),
    .ser_frame     (ser_frame),
    .ser_valid     (ser_valid),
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
    .s_axi_rready  (s_axi_rready)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // run options
  real    period_ns;
  real    high_ns;
  real    drive_ns;
  string  test_name;
  bit     verbose;
  int     seed;
  int     workload_crossings;
  bit     clocks_running = 1'b0;
  bit     judging;
  int     errors;
  longint core_edge;

  // registers as the bench knows them
  config_t     base_config;
  config_t     cur;
  change_t     changes[$];
  int          change_serial;
  int          epoch;
  logic [31:0] coef_mem   [QUADRANT_COUNT][LANE_COUNT][COEF_WORDS];
  bit          coef_known [QUADRANT_COUNT][LANE_COUNT][COEF_WORDS];
  logic [3:0]  marker_err;
  logic [3:0]  marker_err_either;
  longint      differ_edge [QUADRANT_COUNT];
  longint      run_settled_edge;
  bit          busy_seen_zero;

  // a transfer cut short by an AXI reset, resolved by the next read
  int          pending_change_id;
  bit          coef_pending;
  target_t     coef_pending_target;
  logic [31:0] coef_pending_old;
  logic [31:0] coef_pending_new;
  bit          coef_pending_old_known;

  // channel words and crossings
  cycle_t      cycle_queue[$];
  cycle_t      driven;
  bit          auto_traffic;
  bit          stray_words;
  int          crossings_pushed;
  int          segments[$];
  framer_t     framer;
  crossing_t   building;
  bit          building_active;
  crossing_t   finishing;
  bit          finishing_active;
  int          finishing_slot;
  crossing_t   expected[$];
  longint      last_counted_edge;
  int          interrupted_count;
  longint      last_start_edge;

  // marked words that met RUN falling
  int          fall_frames;
  int          fall_markers_set;
  int          fall_markers_clear;

  // frame checks
  int          frame_count;
  longint      count_clear_edge;
  int          frames_seen;
  longint      last_framed_start;
  int          frames_ambiguous_old;
  int          frames_ambiguous_new;
  int          latency_min;
  int          latency_max;
  longint      missed[$];
  bit          measuring;
  int          measured_frames;
  longint      measure_first;
  longint      measure_last;

  // resets
  bit          core_reset_low;
  config_t     cur_before_reset;
  logic [3:0]  marker_err_before_reset;
  bit          axi_reset_low;
  longint      core_fall_edge;
  longint      core_rise_edge;
  longint      axi_fall_edge;
  longint      axi_rise_edge;
  int          core_reset_count;
  int          axi_reset_count;

  // AXI
  bit          expect_b;
  bit          expect_r;
  bit          random_ready;

  // ==========================================================================
  // Checks, transfers and sequences
  // ==========================================================================

  // Static methods keep Verilator from inlining every call into the
  // processes below.
  class bench;

    // ========================================================================
    // Reporting
    // ========================================================================

    static function automatic void fail(string message);
      errors++;
      $display("ERROR (core edge %0d): %s", core_edge, message);
      if (errors >= MAX_ERRORS) begin
        $display("too many errors, run stopped");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function automatic string frame_text(frame_t frame);
      string  text;
      entry_t entry;
      text = $sformatf("count %0d", frame[127:124]);
      for (int index = 0; index < ENTRY_COUNT; index++) begin
        entry = frame[123 - ENTRY_BITS*index -: ENTRY_BITS];
        if (entry[30])
          text = {text, $sformatf(" | cell %0d sum %0d time %0d", entry[29:26], entry[25:10], entry[9:0])};
        else if (entry != '0)
          text = {text, $sformatf(" | invalid entry %h", entry)};
        else
          text = {text, " | -"};
      end
      return text;
    endfunction

    static function automatic string figure_text(real value);
      if (value == $floor(value)) return $sformatf("%0d", longint'(value));
      return $sformatf("%0.3f", value);
    endfunction

    // ========================================================================
    // Clocks and edge count
    // ========================================================================

    static function automatic longint first_axi_edge_after(longint edge_number);
      return edge_number[0] ? edge_number + 2 : edge_number + 1;
    endfunction

    // Register values sampled at these edges are those of a domain in reset.
    static function automatic bit core_in_reset(longint edge_number);
      if (core_fall_edge < 0) return 1'b0;
      if (edge_number < core_fall_edge + CORE_RESET_STAGES + 1) return 1'b0;
      return core_reset_low || edge_number <= core_rise_edge + CORE_RESET_STAGES;
    endfunction

    static function automatic bit axi_in_reset(longint edge_number);
      if (axi_fall_edge < 0) return 1'b0;
      if (edge_number < first_axi_edge_after(axi_fall_edge) + 2 * AXI_RESET_STAGES) return 1'b0;
      return axi_reset_low || edge_number <= first_axi_edge_after(axi_rise_edge) + 2 * (AXI_RESET_STAGES - 1);
    endfunction

    static function automatic bit slave_sees_core_reset(longint edge_number);
      if (core_fall_edge < 0) return 1'b0;
      if (edge_number < core_fall_edge + CORE_RESET_STAGES + 1) return 1'b0;
      return core_reset_low || edge_number <= core_rise_edge + CORE_RESET_STAGES;
    endfunction

    static function automatic bit core_settling(longint edge_number);
      return core_reset_low || (core_fall_edge >= 0 && edge_number <= core_rise_edge + CORE_RESET_STAGES);
    endfunction

    // ========================================================================
    // Register map
    // ========================================================================

    static function automatic target_t decode(logic [16:0] address);
      target_t target;
      target = '{kind: REG_NONE, quadrant: 0, channel: 0, lane: 0, word: 0};
      if (address[16]) begin
        target.quadrant = int'(address[15:14]);
        target.lane     = int'(address[13:11]);
        target.word     = int'(address[10:2]);
        if (target.lane < LANE_COUNT) target.kind = REG_COEF;
      end else if (address[15:8] == 8'h01) begin
        target.quadrant = int'(address[7:6]);
        target.channel  = int'(address[5:2]);
        if (target.channel < CHANNEL_COUNT) target.kind = REG_GAIN;
      end else if (address[15:4] == 12'h000) begin
        case (address[3:2])
          2'd0: target.kind = REG_CTRL;
          2'd1: target.kind = REG_STATUS;
          2'd2: target.kind = REG_WINDOW;
          2'd3: target.kind = REG_INFO;
        endcase
      end
      return target;
    endfunction

    static function automatic logic [16:0] gain_address(int quadrant, int channel);
      return 17'h00100 | 17'(quadrant << 6) | 17'(channel << 2);
    endfunction

    static function automatic logic [16:0] coef_bus_address(int quadrant, int lane, int word);
      return 17'h10000 | 17'(quadrant << 14) | 17'(lane << 11) | 17'(word << 2);
    endfunction

    static function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobes);
      logic [31:0] merged;
      merged = old_value;
      for (int lane = 0; lane < 4; lane++) begin
        if (strobes[lane]) merged[8*lane +: 8] = data[8*lane +: 8];
      end
      return merged;
    endfunction

    static function automatic logic [31:0] window_image(config_t cfg);
      return {6'd0, cfg.high, 6'd0, cfg.low};
    endfunction

    static function automatic config_t reset_config();
      config_t cfg;
      cfg.run  = 1'b0;
      cfg.low  = 10'd0;
      cfg.high = HIGH_RESET;
      for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++)
        for (int channel = 0; channel < CHANNEL_COUNT; channel++)
          cfg.gains[quadrant][channel] = GAIN_RESET;
      return cfg;
    endfunction

    // ========================================================================
    // Configuration history
    // ========================================================================

    static function automatic config_t with_change(config_t cfg, change_t change);
      case (change.kind)
        CHANGE_RUN:    cfg.run = change.new_image[0];
        CHANGE_WINDOW: begin
          cfg.low  = change.new_image[9:0];
          cfg.high = change.new_image[25:16];
        end
        default:       cfg.gains[change.quadrant][change.channel] = change.new_image[GAIN_BITS-1:0];
      endcase
      return cfg;
    endfunction

    static function automatic void rebuild_current();
      cur = base_config;
      foreach (changes[index]) begin
        if (!changes[index].void_entry && changes[index].accept_edge != NEVER)
          cur = with_change(cur, changes[index]);
      end
    endfunction

    static function automatic int change_index(int id);
      foreach (changes[index]) begin
        if (changes[index].id == id) return index;
      end
      return -1;
    endfunction

    static function automatic void void_change(int id);
      int index;
      index = change_index(id);
      if (index < 0) return;
      changes[index].void_entry = 1'b1;
      rebuild_current();
    endfunction

    // A gain or window change is certainly seen by a crossing sampled after
    // its BVALID rose, RUN from the fourth core edge after that. BVALID rose
    // after the axi edge before the one that first sampled it high.
    static function automatic longint done_edge(int kind, longint bvalid_edge);
      if (kind == CHANGE_RUN) return bvalid_edge + 1;
      return bvalid_edge - 2;
    endfunction

    // No change reaches a crossing whose frame was loaded before the change
    // was accepted, and RUN only one sampled after that.
    static function automatic bit applied_for(change_t change, longint start_edge);
      return change.done_edge != NEVER && change.done_edge < start_edge;
    endfunction

    static function automatic bit excluded_for(change_t change, longint start_edge);
      if (change.kind == CHANGE_RUN) return change.accept_edge >= start_edge;
      return change.accept_edge >= start_edge + FRAME_LATENCY;
    endfunction

    static function automatic bit run_possible(longint edge_number);
      if (cur.run) return 1'b1;
      foreach (changes[index]) begin
        if (!changes[index].void_entry && changes[index].kind == CHANGE_RUN && changes[index].old_image[0]
            && (changes[index].done_edge == NEVER || changes[index].done_edge >= edge_number - 2))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // The RUN values that a marked word sampled at this edge may see, bit 0
    // for 0 and bit 1 for 1
    static function automatic logic [1:0] run_seen(longint edge_number);
      config_t    start;
      config_t    trial;
      int         ambiguous[$];
      logic [1:0] seen;

      start = base_config;
      foreach (changes[index]) begin
        if (changes[index].void_entry || changes[index].accept_edge == NEVER || changes[index].kind != CHANGE_RUN) continue;
        if (applied_for(changes[index], edge_number)) start = with_change(start, changes[index]);
        else if (!excluded_for(changes[index], edge_number)) ambiguous.push_back(index);
      end
      if (ambiguous.size() > MAX_AMBIGUOUS) return 2'b11;

      seen = '0;
      for (int mask = 0; mask < (1 << ambiguous.size()); mask++) begin
        trial = start;
        foreach (ambiguous[bit_index]) begin
          if (mask[bit_index]) trial = with_change(trial, changes[ambiguous[bit_index]]);
        end
        seen[trial.run] = 1'b1;
      end
      return seen;
    endfunction

    // Changes that every pending and later crossing sees join the base.
    static function automatic void fold_changes(longint oldest_start);
      while (changes.size() > 0) begin
        if (changes[0].void_entry) begin
          void'(changes.pop_front());
        end else if (changes[0].done_edge != NEVER && changes[0].done_edge < oldest_start - 2) begin
          base_config = with_change(base_config, changes[0]);
          void'(changes.pop_front());
        end else begin
          break;
        end
      end
    endfunction

    static function automatic int busy_expectation(longint edge_number);
      if (core_settling(edge_number) || edge_number <= core_rise_edge + CORE_RESET_STAGES + 4) return BUSY_UNKNOWN;
      if (run_settled_edge == NEVER || edge_number < run_settled_edge + SETTLE_CYCLES) return BUSY_UNKNOWN;
      if (cur.run) return BUSY_ONE;
      if (busy_seen_zero) return BUSY_ZERO;
      if (edge_number < last_counted_edge + SETTLE_CYCLES) return BUSY_UNKNOWN;
      return BUSY_ZERO;
    endfunction

    // ========================================================================
    // Expected frames
    // ========================================================================

    static function automatic frame_t crossing_frame(crossing_t crossing, config_t cfg);
      cell_sum_e_t  sum_e;
      cell_sum_et_t sum_et;
      lane_gains_t  gains;
      lane_coefs_t  coefs;
      sum_e_t       cell_e;
      sum_et_t      cell_et;
      for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          for (int lane = 0; lane < LANE_COUNT; lane++) begin
            gains[lane] = cfg.gains[quadrant][LANE_COUNT*slot + lane];
            coefs[lane] = crossing.coefs[quadrant][slot][lane];
          end
          cell_sums(crossing.data[quadrant][slot], crossing.valid[quadrant][slot], gains, coefs, cell_e, cell_et);
          sum_e[SLOT_COUNT*quadrant + slot]  = cell_e;
          sum_et[SLOT_COUNT*quadrant + slot] = cell_et;
        end
      end
      return make_frame(4'd0, sum_e, sum_et, crossing.left_out, cfg.low, cfg.high);
    endfunction

    // Every frame the documents allow for a crossing: one per combination of
    // the configuration changes that were in flight during its life.
    static function automatic void evaluate_crossing(inout crossing_t crossing);
      config_t   trial;
      config_t   start;
      int        ambiguous[$];
      frame_t    frame;
      bit        known;
      crossing_t left;

      start = base_config;
      foreach (changes[index]) begin
        if (changes[index].void_entry || changes[index].accept_edge == NEVER) continue;
        if (applied_for(changes[index], crossing.start_edge)) start = with_change(start, changes[index]);
        else if (!excluded_for(changes[index], crossing.start_edge)) ambiguous.push_back(index);
      end
      if (ambiguous.size() > MAX_AMBIGUOUS) begin
        fail($sformatf("bench: %0d register changes overlap the crossing at edge %0d", ambiguous.size(), crossing.start_edge));
        while (ambiguous.size() > MAX_AMBIGUOUS) void'(ambiguous.pop_back());
      end

      crossing.can_send        = 1'b0;
      crossing.can_skip        = crossing.may_drop;
      crossing.candidate_count = 0;
      for (int mask = 0; mask < (1 << ambiguous.size()); mask++) begin
        trial = start;
        foreach (ambiguous[bit_index]) begin
          if (mask[bit_index]) trial = with_change(trial, changes[ambiguous[bit_index]]);
        end
        if (!trial.run) begin
          crossing.can_skip = 1'b1;
          continue;
        end
        crossing.can_send = 1'b1;

        // quadrants whose marker differed only if RUN was still seen at 1
        for (int either = 0; either < (1 << QUADRANT_COUNT); either++) begin
          if ((QUADRANT_COUNT'(either) & ~crossing.left_either) != '0) continue;
          left          = crossing;
          left.left_out = crossing.left_out | QUADRANT_COUNT'(either);
          frame         = crossing_frame(left, trial);
          known         = 1'b0;
          for (int index = 0; index < crossing.candidate_count; index++) begin
            if (crossing.candidates[index] == frame) known = 1'b1;
          end
          if (!known && crossing.candidate_count < MAX_CANDIDATES) begin
            crossing.candidates[crossing.candidate_count] = frame;
            crossing.candidate_count++;
          end
        end
      end
      crossing.evaluated = 1'b1;
    endfunction

    // ========================================================================
    // Crossing capture from the driven words
    // ========================================================================

    static function automatic void capture_coefs(inout crossing_t crossing);
      logic [WORD_BITS-1:0] word;
      logic [8:0]           address;
      for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          for (int lane = 0; lane < LANE_COUNT; lane++) begin
            word    = crossing.data[quadrant][slot][WORD_BITS*lane +: WORD_BITS];
            address = coef_address(slot, word_energy(word));
            crossing.coefs[quadrant][slot][lane] = coef_mem[quadrant][lane][address];
            if (crossing.valid[quadrant][slot] && word_energy(word) != 0 && !coef_known[quadrant][lane][address])
              fail($sformatf("bench: crossing at edge %0d uses unwritten coefficient word %0d of quadrant %0d lane %0d",
                             crossing.start_edge, address, quadrant, lane));
          end
        end
      end
    endfunction

    static function automatic void observe_cycle(longint edge_number, cycle_t sampled);
      logic [QUADRANT_COUNT-1:0] differ;
      logic [QUADRANT_COUNT-1:0] differ_either;
      framer_step_t              step;
      framer_t                   previous;
      logic                      run;
      logic [1:0]                seen;

      if (!judging || core_settling(edge_number)) begin
        framer           = '0;
        building_active  = 1'b0;
        finishing_active = 1'b0;
        return;
      end

      // markers differ for certain only where RUN is certainly seen at 1
      run  = run_possible(edge_number);
      seen = run_seen(edge_number);
      for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
        differ[quadrant]        = quadrant_differs(sampled.valid[quadrant], sampled.marker[quadrant],
                                                   sampled.valid[0], sampled.marker[0], seen == 2'b10);
        differ_either[quadrant] = quadrant_differs(sampled.valid[quadrant], sampled.marker[quadrant],
                                                   sampled.valid[0], sampled.marker[0], seen == 2'b11);
        if (differ[quadrant] || differ_either[quadrant]) differ_edge[quadrant] = edge_number;
        if (differ[quadrant]) begin
          marker_err[quadrant]        = 1'b1;
          marker_err_either[quadrant] = 1'b0;
        end else if (differ_either[quadrant] && !marker_err[quadrant]) begin
          marker_err_either[quadrant] = 1'b1;
        end
      end

      previous = framer;
      step     = framer_step(framer, sampled.valid[0], sampled.marker[0], run);

      // A marked word that may meet RUN at 0 is either slot 0 of a new
      // crossing or a slot word of the one under way. The bench follows the
      // new crossing and keeps the other until its frame is due.
      if (step.interrupted && building_active && seen[0]) begin
        if (finishing_active)
          fail($sformatf("bench: marked word at edge %0d meets RUN falling before the last one is resolved", edge_number));
        finishing           = building;
        finishing.fall_edge = edge_number;
        finishing_slot      = int'(previous.slot) + 1;
        finishing_active    = 1'b1;
        if (verbose) $display("  marked word at edge %0d may meet RUN at 0 in the crossing at edge %0d", edge_number,
                              building.start_edge);
      end

      if (step.interrupted) begin
        interrupted_count++;
        building_active = 1'b0;
      end
      if (step.start) begin
        building.start_edge  = edge_number;
        building.left_out    = '0;
        building.left_either = '0;
        building.valid       = '0;
        building.data        = '0;
        building.may_drop    = 1'b0;
        building.evaluated   = 1'b0;
        building.fall_edge   = -1;
        building.must_send   = 1'b0;
        building_active      = 1'b1;
        last_start_edge      = edge_number;
      end
      if (step.in_crossing && building_active) begin
        for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
          building.data[quadrant][step.slot]  = sampled.data[quadrant];
          building.valid[quadrant][step.slot] = sampled.valid[quadrant];
        end
        building.left_out    = building.left_out | differ;
        building.left_either = building.left_either | differ_either;
        last_counted_edge    = edge_number;
      end
      if (step.complete && building_active) begin
        capture_coefs(building);
        expected.push_back(building);
        building_active = 1'b0;
      end

      // with RUN at 0 nothing differs, so the slots are only filled
      if (finishing_active) begin
        for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
          finishing.data[quadrant][finishing_slot]  = sampled.data[quadrant];
          finishing.valid[quadrant][finishing_slot] = sampled.valid[quadrant];
        end
        last_counted_edge = edge_number;
        if (finishing_slot == SLOT_COUNT - 1) begin
          capture_coefs(finishing);
          expected.push_back(finishing);
          finishing_active = 1'b0;
        end
        finishing_slot++;
      end
    endfunction

    // ========================================================================
    // Frame checker
    // ========================================================================

    static function automatic void record_latency(int latency);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    endfunction

    static function automatic void check_frame(longint edge_number, crossing_t crossing);
      frame_t got;
      bit     matched;
      bit     matched_first;
      bit     matched_last;
      got           = ser_frame;
      matched       = 1'b0;
      matched_first = 1'b0;
      matched_last  = 1'b0;
      for (int index = 0; index < crossing.candidate_count; index++) begin
        if (got[123:0] == crossing.candidates[index][123:0]) begin
          matched = 1'b1;
          if (index == 0) matched_first = 1'b1;
          if (index == crossing.candidate_count - 1) matched_last = 1'b1;
        end
      end
      if (!matched) begin
        fail($sformatf("frame at edge %0d for the crossing at edge %0d differs from the model", edge_number, crossing.start_edge));
        $display("  got      %s", frame_text(got));
        for (int index = 0; index < crossing.candidate_count; index++)
          $display("  expected %s", frame_text({4'(frame_count), crossing.candidates[index][123:0]}));
      end else if (crossing.candidate_count > 1) begin
        if (matched_first && !matched_last) frames_ambiguous_old++;
        if (matched_last && !matched_first) frames_ambiguous_new++;
      end
      if (got[127:124] != 4'(frame_count)) begin
        fail($sformatf("frame at edge %0d has COUNT %0d, expected %0d", edge_number, got[127:124], frame_count % 16));
        frame_count = int'(got[127:124]);
      end
    endfunction

    // RUN was seen at 0 from the marked slot word of a crossing that sent
    // its frame, so no crossing started there until RUN was set again.
    static function automatic void drop_after_fall(longint fall_edge);
      longint    rise_edge;
      crossing_t kept[$];

      rise_edge = NEVER;
      foreach (changes[index]) begin
        if (!changes[index].void_entry && changes[index].kind == CHANGE_RUN && changes[index].new_image[0]
            && changes[index].accept_edge > fall_edge && changes[index].accept_edge < rise_edge)
          rise_edge = changes[index].accept_edge;
      end
      foreach (expected[index]) begin
        if (expected[index].start_edge < fall_edge || expected[index].start_edge > rise_edge)
          kept.push_back(expected[index]);
      end
      expected = kept;
      if (building_active && building.start_edge >= fall_edge && building.start_edge <= rise_edge) begin
        building_active = 1'b0;
        framer.counted  = 1'b0;
      end
      fall_frames++;
    endfunction

    // Without that frame the marked word started a crossing with RUN at 1,
    // which must send, unless the first crossing may never have started.
    static function automatic void confirm_interrupt(longint edge_number, crossing_t crossing);
      logic [1:0] seen;
      if (crossing.can_skip) return;
      seen = run_seen(crossing.fall_edge);
      if (!seen[1]) begin
        fail($sformatf("no frame at edge %0d for the crossing at edge %0d, which RUN at 0 lets run to its end",
                       edge_number, crossing.start_edge));
        missed.push_back(crossing.start_edge);
        return;
      end
      foreach (expected[index]) begin
        if (expected[index].start_edge == crossing.fall_edge) expected[index].must_send = 1'b1;
      end
    endfunction

    static function automatic void check_outputs(longint edge_number);
      crossing_t crossing;
      bit        due;
      longint    oldest;

      if (!judging) return;
      if (edge_number == count_clear_edge) frame_count = 0;

      if (!ser_valid && ser_frame != '0) fail($sformatf("ser_frame is %h while ser_valid is 0", ser_frame));

      while (expected.size() > 0 && expected[0].start_edge + FRAME_LATENCY < edge_number) begin
        fail($sformatf("bench: crossing at edge %0d was not checked", expected[0].start_edge));
        void'(expected.pop_front());
      end

      due = expected.size() > 0 && expected[0].start_edge + FRAME_LATENCY == edge_number;
      if (due) begin
        crossing = expected.pop_front();
        if (!crossing.evaluated) evaluate_crossing(crossing);
      end

      if (ser_valid) begin
        frames_seen++;
        if (measuring) begin
          if (measured_frames == 0) measure_first = edge_number;
          measure_last = edge_number;
          measured_frames++;
        end
        if (due && crossing.can_send) begin
          record_latency(FRAME_LATENCY);
          check_frame(edge_number, crossing);
          frame_count++;
          last_framed_start = crossing.start_edge;
          if (crossing.fall_edge >= 0) begin
            drop_after_fall(crossing.fall_edge);
            if (verbose) $display("  crossing at edge %0d ran to its end", crossing.start_edge);
          end
          if (verbose) $display("  frame %0d: %s", edge_number, frame_text(ser_frame));
        end else begin
          if (core_in_reset(edge_number))
            fail($sformatf("frame at edge %0d while the core domain is in reset: %s", edge_number, frame_text(ser_frame)));
          else
            fail($sformatf("frame at edge %0d has no crossing %0d cycles before it: %s",
                           edge_number, FRAME_LATENCY, frame_text(ser_frame)));
          if (missed.size() > 0) record_latency(int'(edge_number - missed.pop_front()));
          else if (expected.size() > 0) record_latency(int'(edge_number - expected[0].start_edge));
        end
      end else if (due && crossing.fall_edge >= 0) begin
        confirm_interrupt(edge_number, crossing);
        if (verbose) $display("  no frame for the crossing at edge %0d, marked word at edge %0d", crossing.start_edge,
                              crossing.fall_edge);
      end else if (due && (!crossing.can_skip || crossing.must_send)) begin
        fail($sformatf("no frame at edge %0d for the crossing at edge %0d", edge_number, crossing.start_edge));
        missed.push_back(crossing.start_edge);
      end

      oldest = edge_number;
      if (expected.size() > 0 && expected[0].start_edge < oldest) oldest = expected[0].start_edge;
      if (building_active && building.start_edge < oldest) oldest = building.start_edge;
      if (finishing_active && finishing.start_edge < oldest) oldest = finishing.start_edge;
      fold_changes(oldest);
    endfunction

    // ========================================================================
    // AXI protocol monitor
    // ========================================================================

    static function automatic void check_axi(longint edge_number);
      bit aw_handshake;
      bit ar_handshake;
      bit b_handshake;
      bit r_handshake;

      if (!judging) return;
      if (axi_in_reset(edge_number)) begin
        expect_b = 1'b0;
        expect_r = 1'b0;
      end

      if ((axi_in_reset(edge_number) || slave_sees_core_reset(edge_number))
          && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("a READY output is high while a domain is in reset");
      if (s_axi_awready != s_axi_wready)
        fail($sformatf("AWREADY %0d and WREADY %0d differ", s_axi_awready, s_axi_wready));
      if ((s_axi_awvalid && s_axi_awready && !s_axi_wvalid) || (s_axi_wvalid && s_axi_wready && !s_axi_awvalid))
        fail("write address and data accepted apart");

      aw_handshake = s_axi_awvalid && s_axi_wvalid && s_axi_awready;
      ar_handshake = s_axi_arvalid && s_axi_arready;
      b_handshake  = s_axi_bvalid && s_axi_bready;
      r_handshake  = s_axi_rvalid && s_axi_rready;

      if (s_axi_bvalid && !expect_b) fail("BVALID with no write outstanding");
      if (s_axi_rvalid && !expect_r) fail("RVALID with no read outstanding");
      if (s_axi_bvalid && s_axi_bresp != OKAY && s_axi_bresp != SLVERR) fail($sformatf("BRESP %0d", s_axi_bresp));
      if (s_axi_rvalid && s_axi_rresp != OKAY && s_axi_rresp != SLVERR) fail($sformatf("RRESP %0d", s_axi_rresp));
      if (s_axi_rvalid && s_axi_rresp == SLVERR && s_axi_rdata != '0) fail("RDATA is not 0 with SLVERR");
      if ((aw_handshake || ar_handshake) && (expect_b || expect_r))
        fail("a transfer was accepted before the previous response was taken");
      if (aw_handshake && ar_handshake) fail("a write and a read were accepted together");

      if (b_handshake) expect_b = 1'b0;
      if (r_handshake) expect_r = 1'b0;
      if (aw_handshake) expect_b = 1'b1;
      if (ar_handshake) expect_r = 1'b1;
    endfunction

    // ========================================================================
    // Register expectations
    // ========================================================================

    static function automatic int coef_rule();
      if (cur.run) return EXPECT_SLVERR;
      case (busy_expectation(core_edge))
        BUSY_ZERO: return EXPECT_OKAY;
        BUSY_ONE:  return EXPECT_SLVERR;
        default:   return EXPECT_EITHER;
      endcase
    endfunction

    static function automatic void read_expectation(target_t target, output int rule, output logic [31:0] value,
                                             output logic [31:0] care);
      int busy;
      rule  = EXPECT_OKAY;
      value = '0;
      care  = '1;
      case (target.kind)
        REG_CTRL:   value = {31'd0, cur.run};
        REG_STATUS: begin
          busy  = busy_expectation(core_edge);
          value = {24'd0, marker_err, 3'd0, busy == BUSY_ONE};
          if (busy == BUSY_UNKNOWN) care[0] = 1'b0;
          for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
            if (core_edge < differ_edge[quadrant] + SETTLE_CYCLES || marker_err_either[quadrant]) care[4 + quadrant] = 1'b0;
          end
        end
        REG_WINDOW: value = window_image(cur);
        REG_INFO:   value = INFO_VALUE;
        REG_GAIN:   value = {20'd0, cur.gains[target.quadrant][target.channel]};
        REG_COEF: begin
          rule  = coef_rule();
          value = coef_mem[target.quadrant][target.lane][target.word];
          if (!coef_known[target.quadrant][target.lane][target.word]) care = '0;
        end
        default:    rule = EXPECT_SLVERR;
      endcase
      if (rule == EXPECT_SLVERR) value = '0;
    endfunction

    // ========================================================================
    // AXI transfer bookkeeping
    // ========================================================================

    static function automatic void write_accepted(inout axi_op_t op, input longint edge_number);
      target_t     target;
      change_t     change;
      logic [31:0] old_image;
      bit          tracked;

      target          = decode(op.waddr);
      op.change_id    = -1;
      op.change_epoch = epoch;
      op.write_in_reset = core_settling(edge_number);
      tracked         = 1'b1;
      case (target.kind)
        REG_CTRL: begin
          op.write_rule = EXPECT_OKAY;
          old_image     = {31'd0, cur.run};
          change.kind   = CHANGE_RUN;
        end
        REG_WINDOW: begin
          op.write_rule = EXPECT_OKAY;
          old_image     = window_image(cur);
          change.kind   = CHANGE_WINDOW;
        end
        REG_GAIN: begin
          op.write_rule = EXPECT_OKAY;
          old_image     = {20'd0, cur.gains[target.quadrant][target.channel]};
          change.kind   = CHANGE_GAIN;
        end
        REG_STATUS, REG_INFO: begin
          op.write_rule = EXPECT_OKAY;
          tracked       = 1'b0;
        end
        REG_COEF: begin
          op.write_rule = coef_rule();
          tracked       = 1'b0;
        end
        default: begin
          op.write_rule = EXPECT_SLVERR;
          tracked       = 1'b0;
        end
      endcase

      // A write taken while the core reset is under way is lost with it.
      if (tracked && !op.write_in_reset) begin
        change_serial++;
        change.id          = change_serial;
        change.quadrant    = target.quadrant;
        change.channel     = target.channel;
        change.old_image   = old_image;
        change.new_image   = merge_bytes(old_image, op.wdata, op.wstrb);
        change.accept_edge = edge_number;
        change.done_edge   = NEVER;
        change.void_entry  = 1'b0;
        changes.push_back(change);
        cur          = with_change(cur, change);
        op.change_id = change.id;
        if (change.kind == CHANGE_RUN) begin
          run_settled_edge = NEVER;
          busy_seen_zero   = 1'b0;
        end
      end
    endfunction

    // A read taken after the core reset fell is answered, if at all, before
    // the reset takes effect, so it returns the registers as they were.
    static function automatic void read_accepted(inout axi_op_t op, input longint edge_number);
      config_t    now_config;
      logic [3:0] now_marker_err;
      op.read_in_reset = core_settling(edge_number);
      now_config       = cur;
      now_marker_err   = marker_err;
      if (core_reset_low) begin
        cur        = cur_before_reset;
        marker_err = marker_err_before_reset;
      end
      read_expectation(decode(op.raddr), op.read_rule, op.read_value, op.read_care);
      cur        = now_config;
      marker_err = now_marker_err;
    endfunction

    // Response rules when a core reset fell inside the transfer
    static function automatic bit reset_cut(axi_op_t op, longint accept_edge, longint first_edge, output bit must_fail);
      must_fail = 1'b0;
      if (op.core_resets == core_reset_count) return 1'b0;
      if (!core_reset_low && accept_edge > core_rise_edge + CORE_RESET_STAGES) return 1'b0;
      must_fail = first_edge > core_fall_edge + CORE_RESET_STAGES + 6;
      return 1'b1;
    endfunction

    static function automatic void update_coef(target_t target, logic [31:0] data, logic [3:0] strobes);
      if (strobes == 4'hf) coef_known[target.quadrant][target.lane][target.word] = 1'b1;
      coef_mem[target.quadrant][target.lane][target.word] =
        merge_bytes(coef_mem[target.quadrant][target.lane][target.word], data, strobes);
    endfunction

    // A COEF write cut by a reset leaves its word old or new until read.
    static function automatic void hold_coef_pending(target_t target, logic [31:0] data, logic [3:0] strobes);
      coef_pending           = 1'b1;
      coef_pending_target    = target;
      coef_pending_old       = coef_mem[target.quadrant][target.lane][target.word];
      coef_pending_old_known = coef_known[target.quadrant][target.lane][target.word];
      coef_pending_new       = merge_bytes(coef_pending_old, data, strobes);
      coef_known[target.quadrant][target.lane][target.word] = 1'b0;
    endfunction

    static function automatic void write_done(inout axi_op_t op);
      target_t target;
      int      index;
      bit      cut;
      bit      must_fail;
      bit      okay;

      target = decode(op.waddr);
      cut    = reset_cut(op, op.aw_edge, op.b_first_edge, must_fail) || op.write_in_reset;
      okay   = op.bresp == OKAY;

      if (cut) begin
        if (must_fail && okay)
          fail($sformatf("write to %h answered OKAY although the core reset cut it", op.waddr));
        if (target.kind == REG_COEF && op.write_rule != EXPECT_SLVERR) begin
          if (okay) update_coef(target, op.wdata, op.wstrb);
          else hold_coef_pending(target, op.wdata, op.wstrb);
        end
        return;
      end

      case (op.write_rule)
        EXPECT_OKAY:   if (!okay) fail($sformatf("write to %h got SLVERR, expected OKAY", op.waddr));
        EXPECT_SLVERR: if (okay) fail($sformatf("write to %h got OKAY, expected SLVERR", op.waddr));
        default: ;
      endcase

      if (op.change_id >= 0 && op.change_epoch == epoch) begin
        index = change_index(op.change_id);
        if (index >= 0) begin
          if (okay) begin
            changes[index].done_edge = done_edge(changes[index].kind, op.b_first_edge);
            if (changes[index].kind == CHANGE_RUN) run_settled_edge = op.b_first_edge;
          end else begin
            void_change(op.change_id);
            if (changes[index].kind == CHANGE_RUN) run_settled_edge = op.b_first_edge;
          end
        end
      end

      if (okay && target.kind == REG_STATUS && op.wstrb[0]) begin
        marker_err        = marker_err & ~op.wdata[7:4];
        marker_err_either = marker_err_either & ~op.wdata[7:4];
      end
      if (target.kind == REG_COEF && okay) update_coef(target, op.wdata, op.wstrb);
    endfunction

    // The first read of a register after an AXI reset cut its write tells
    // whether the core completed that write.
    static function automatic bit resolve_pending(axi_op_t op);
      target_t target;
      int      index;
      bit      same;
      target = decode(op.raddr);
      if (op.rresp != OKAY) return 1'b0;

      if (coef_pending && target.kind == REG_COEF && target.quadrant == coef_pending_target.quadrant
          && target.lane == coef_pending_target.lane && target.word == coef_pending_target.word) begin
        if (op.rdata != coef_pending_new && coef_pending_old_known && op.rdata != coef_pending_old)
          fail($sformatf("coefficient word at %h reads %h, neither the old %h nor the new %h",
                         op.raddr, op.rdata, coef_pending_old, coef_pending_new));
        coef_mem[target.quadrant][target.lane][target.word]   = op.rdata;
        coef_known[target.quadrant][target.lane][target.word] = 1'b1;
        coef_pending = 1'b0;
        return 1'b1;
      end

      index = change_index(pending_change_id);
      if (index < 0) return 1'b0;
      case (changes[index].kind)
        CHANGE_RUN:    same = target.kind == REG_CTRL;
        CHANGE_WINDOW: same = target.kind == REG_WINDOW;
        default:       same = target.kind == REG_GAIN && target.quadrant == changes[index].quadrant
                              && target.channel == changes[index].channel;
      endcase
      if (!same) return 1'b0;

      if (op.rdata == changes[index].new_image) begin
        changes[index].done_edge = op.r_edge;
        if (changes[index].kind == CHANGE_RUN) run_settled_edge = op.r_edge;
      end else if (op.rdata == changes[index].old_image) begin
        void_change(pending_change_id);
      end else begin
        fail($sformatf("register at %h reads %h after the AXI reset, neither the old %h nor the new %h",
                       op.raddr, op.rdata, changes[index].old_image, changes[index].new_image));
      end
      pending_change_id = -1;
      return 1'b1;
    endfunction

    static function automatic void read_done(inout axi_op_t op);
      bit cut;
      bit must_fail;
      bit okay;

      okay = op.rresp == OKAY;
      if (!okay && op.rdata != '0) fail($sformatf("read of %h: SLVERR with data %h", op.raddr, op.rdata));
      cut = reset_cut(op, op.ar_edge, op.r_first_edge, must_fail) || op.read_in_reset;
      if (cut) begin
        if (must_fail && okay)
          fail($sformatf("read of %h answered OKAY although the core reset cut it", op.raddr));
        else if (okay && ((op.rdata ^ op.read_value) & op.read_care) != '0)
          fail($sformatf("read of %h cut by the core reset returned %h, expected %h", op.raddr, op.rdata, op.read_value));
        return;
      end
      if (resolve_pending(op)) return;

      case (op.read_rule)
        EXPECT_OKAY:   if (!okay) fail($sformatf("read of %h got SLVERR, expected OKAY", op.raddr));
        EXPECT_SLVERR: if (okay) fail($sformatf("read of %h got OKAY with %h, expected SLVERR", op.raddr, op.rdata));
        default: ;
      endcase
      if (okay && ((op.rdata ^ op.read_value) & op.read_care) != '0)
        fail($sformatf("read of %h returned %h, expected %h (mask %h)", op.raddr, op.rdata, op.read_value, op.read_care));
      if (okay && decode(op.raddr).kind == REG_STATUS && !op.rdata[0] && !cur.run) busy_seen_zero = 1'b1;
      if (okay && decode(op.raddr).kind == REG_STATUS) adopt_marker_errors(op);
    endfunction

    // A marker that differed where RUN may have fallen sets its bit or not,
    // and the first settled read of STATUS tells which.
    static function automatic void adopt_marker_errors(axi_op_t op);
      for (int quadrant = 1; quadrant < QUADRANT_COUNT; quadrant++) begin
        if (marker_err_either[quadrant] && op.ar_edge >= differ_edge[quadrant] + SETTLE_CYCLES) begin
          marker_err[quadrant]        = op.rdata[4 + quadrant];
          marker_err_either[quadrant] = 1'b0;
          if (op.rdata[4 + quadrant]) fall_markers_set++;
          else fall_markers_clear++;
        end
      end
    endfunction

    // Bookkeeping for a transfer that an AXI reset cut short
    static function automatic void transfer_aborted(axi_op_t op);
      target_t target;
      if (!op.do_write) return;
      target = decode(op.waddr);
      if (op.aw_edge < 0 || op.write_in_reset) return;
      if (op.b_edge >= 0) return;
      if (op.change_id >= 0 && op.change_epoch == epoch) pending_change_id = op.change_id;
      if (target.kind == REG_COEF && op.write_rule != EXPECT_SLVERR) hold_coef_pending(target, op.wdata, op.wstrb);
    endfunction

    // ========================================================================
    // AXI master
    // ========================================================================

    static function automatic bit ready_draw();
      return !random_ready || ($urandom_range(3, 0) != 0);
    endfunction

    // The slave takes an AXI reset on the second axi edge after the port
    // falls. The master keeps to its transfer until then, so the reset can
    // meet every state of a handshake.
    static function automatic bit axi_reset_taken(int resets_at_start);
      return axi_reset_count != resets_at_start
             && core_edge >= first_axi_edge_after(axi_fall_edge) + 2 * (AXI_RESET_STAGES - 1);
    endfunction

    static task automatic axi_idle_outputs();
      s_axi_awaddr  = '0;
      s_axi_awvalid = 1'b0;
      s_axi_wdata   = '0;
      s_axi_wstrb   = '0;
      s_axi_wvalid  = 1'b0;
      s_axi_bready  = 1'b0;
      s_axi_araddr  = '0;
      s_axi_arvalid = 1'b0;
      s_axi_rready  = 1'b0;
    endtask

    // One write, one read, or both with the read presented read_lead cycles
    // ahead of the write (or the write after the read was accepted).
    static task automatic axi_run(inout axi_op_t op);
      int     cycle;
      int     aw_start;
      int     w_start;
      int     ar_start;
      bit     aw_wait;
      bit     ar_wait;
      bit     b_wait;
      bit     r_wait;
      int     resets_at_start;
      longint edge_number;

      op.aborted      = 1'b0;
      op.aw_edge      = -1;
      op.ar_edge      = -1;
      op.b_first_edge = -1;
      op.b_edge       = -1;
      op.r_first_edge = -1;
      op.r_edge       = -1;
      op.bresp        = OKAY;
      op.rresp        = OKAY;
      op.rdata        = '0;
      op.change_id    = -1;
      op.core_resets  = core_reset_count;
      aw_wait         = 1'b0;
      ar_wait         = 1'b0;
      b_wait          = 1'b0;
      r_wait          = 1'b0;
      aw_start        = op.do_write ? ((op.do_read && op.read_lead > 0) ? op.read_lead : 0) : -1;
      ar_start        = op.do_read ? ((op.do_write && op.read_lead < 0) ? -op.read_lead : 0) : -1;
      if (op.do_write && op.do_read && op.write_after_read) aw_start = AXI_TIMEOUT + 1;
      w_start = aw_start;
      if (op.data_delay > 0) w_start = aw_start + op.data_delay;
      if (op.data_delay < 0) aw_start = w_start - op.data_delay;
      resets_at_start = axi_reset_count;

      @(posedge axi_clk);
      #(drive_ns);
      cycle = 0;
      forever begin
        if (axi_reset_taken(resets_at_start)) begin
          op.aborted = 1'b1;
          break;
        end
        if (cycle == aw_start) begin
          s_axi_awaddr  = op.waddr;
          s_axi_awvalid = 1'b1;
          aw_wait       = 1'b1;
        end
        if (cycle == w_start) begin
          s_axi_wdata  = op.wdata;
          s_axi_wstrb  = op.wstrb;
          s_axi_wvalid = 1'b1;
        end
        if (cycle == ar_start) begin
          s_axi_araddr  = op.raddr;
          s_axi_arvalid = 1'b1;
          ar_wait       = 1'b1;
        end
        s_axi_bready = b_wait && ready_draw();
        s_axi_rready = r_wait && ready_draw();

        @(posedge axi_clk);
        if (axi_reset_count != resets_at_start && axi_in_reset(core_edge)) begin
          op.aborted = 1'b1;
          break;
        end
        edge_number = core_edge;
        if (aw_wait && s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready) begin
          op.aw_edge = edge_number;
          aw_wait    = 1'b0;
          b_wait     = 1'b1;
          write_accepted(op, edge_number);
        end
        if (ar_wait && s_axi_arready) begin
          op.ar_edge = edge_number;
          ar_wait    = 1'b0;
          r_wait     = 1'b1;
          read_accepted(op, edge_number);
          if (op.write_after_read) begin
            aw_start = cycle + 1;
            w_start  = cycle + 1;
          end
        end
        if (b_wait && s_axi_bvalid && op.b_first_edge < 0) op.b_first_edge = edge_number;
        if (b_wait && s_axi_bvalid && s_axi_bready) begin
          op.b_edge = edge_number;
          op.bresp  = s_axi_bresp;
          b_wait    = 1'b0;
          write_done(op);
        end
        if (r_wait && s_axi_rvalid && op.r_first_edge < 0) op.r_first_edge = edge_number;
        if (r_wait && s_axi_rvalid && s_axi_rready) begin
          op.r_edge = edge_number;
          op.rresp  = s_axi_rresp;
          op.rdata  = s_axi_rdata;
          r_wait    = 1'b0;
          read_done(op);
        end

        #(drive_ns);
        if (op.aw_edge == edge_number) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
        end
        if (op.ar_edge == edge_number) s_axi_arvalid = 1'b0;
        cycle++;
        if ((!op.do_write || op.b_edge >= 0) && (!op.do_read || op.r_edge >= 0)) break;
        if (cycle > AXI_TIMEOUT) begin
          fail($sformatf("AXI transfer (write %h, read %h) timed out", op.waddr, op.raddr));
          break;
        end
      end

      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (op.aborted) begin
        axi_idle_outputs();
        transfer_aborted(op);
      end
      if (verbose) begin
        if (op.do_write)
          $display("  write %h = %h/%h: accepted %0d, answered %0d (%0s)%0s", op.waddr, op.wdata, op.wstrb,
                   op.aw_edge, op.b_edge, op.bresp == OKAY ? "OKAY" : "SLVERR", op.aborted ? ", cut by AXI reset" : "");
        if (op.do_read)
          $display("  read  %h = %h: accepted %0d, answered %0d (%0s)%0s", op.raddr, op.rdata,
                   op.ar_edge, op.r_edge, op.rresp == OKAY ? "OKAY" : "SLVERR", op.aborted ? ", cut by AXI reset" : "");
      end
    endtask

    static function automatic axi_op_t write_op(logic [16:0] address, logic [31:0] data, logic [3:0] strobes);
      axi_op_t op;
      op.do_write         = 1'b1;
      op.do_read          = 1'b0;
      op.waddr            = address;
      op.wdata            = data;
      op.wstrb            = strobes;
      op.raddr            = '0;
      op.read_lead        = 0;
      op.data_delay       = 0;
      op.write_after_read = 1'b0;
      return op;
    endfunction

    static function automatic axi_op_t read_op(logic [16:0] address);
      axi_op_t op;
      op          = write_op('0, '0, '0);
      op.do_write = 1'b0;
      op.do_read  = 1'b1;
      op.raddr    = address;
      return op;
    endfunction

    static task automatic axi_write(input logic [16:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hf);
      axi_op_t op;
      op = write_op(address, data, strobes);
      axi_run(op);
    endtask

    static task automatic axi_read(input logic [16:0] address, output logic [31:0] data, output logic [1:0] response);
      axi_op_t op;
      op = read_op(address);
      axi_run(op);
      data     = op.rdata;
      response = op.rresp;
    endtask

    static task automatic check_read(input logic [16:0] address);
      logic [31:0] data;
      logic [1:0]  response;
      axi_read(address, data, response);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Work that the bench drops when the core reset falls: crossings whose
    // frame would follow the reset are lost, and the register history ends.
    static function automatic void core_reset_bookkeeping(longint fall_edge);
      crossing_t kept[$];
      foreach (expected[index]) begin
        if (expected[index].start_edge + FRAME_LATENCY <= fall_edge + CORE_RESET_STAGES) begin
          expected[index].may_drop = expected[index].start_edge + FRAME_LATENCY > fall_edge;
          evaluate_crossing(expected[index]);
          kept.push_back(expected[index]);
        end
      end
      expected                = kept;
      cur_before_reset        = cur;
      marker_err_before_reset = marker_err;
      building_active         = 1'b0;
      finishing_active        = 1'b0;
      framer                  = '0;
      epoch++;
      changes.delete();
      base_config             = reset_config();
      cur                     = base_config;
      marker_err              = '0;
      marker_err_either       = '0;
      run_settled_edge        = fall_edge;
      busy_seen_zero          = 1'b1;
      pending_change_id       = -1;
      count_clear_edge        = fall_edge + CORE_RESET_STAGES + 1;
    endfunction

    // Asserts now (never on a clock edge) for exactly the minimum length.
    static task automatic pulse_reset(input bit reset_core, input bit reset_axi, input real length_cycles = RESET_CYCLES);
      if (reset_core) begin
        core_rst_n     = 1'b0;
        core_reset_low = 1'b1;
        core_fall_edge = core_edge;
        core_reset_count++;
        core_reset_bookkeeping(core_edge);
        if (verbose) $display("  core reset falls after edge %0d", core_edge);
      end
      if (reset_axi) begin
        axi_rst_n     = 1'b0;
        axi_reset_low = 1'b1;
        axi_fall_edge = core_edge;
        axi_reset_count++;
        if (verbose) $display("  AXI reset falls after edge %0d", core_edge);
      end
      #(length_cycles * period_ns);
      if (reset_core) begin
        core_rst_n     = 1'b1;
        core_reset_low = 1'b0;
        core_rise_edge = core_edge;
      end
      if (reset_axi) begin
        axi_rst_n     = 1'b1;
        axi_reset_low = 1'b0;
        axi_rise_edge = core_edge;
      end
    endtask

    // A fraction of a core cycle well clear of both edges
    static function automatic real phase_fraction();
      return 0.05 + 0.4 * $urandom_range(1000, 0) / 1000.0 + ($urandom_range(1, 0) ? 0.5 : 0.0);
    endfunction

    static task automatic random_phase(input int max_cycles = 1);
      @(posedge core_clk);
      #(period_ns * (phase_fraction() + $urandom_range(max_cycles - 1, 0)));
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================

    static function automatic logic [11:0] random_energy();
      int segment;
      segment = segments[$urandom_range(segments.size() - 1, 0)];
      return 12'(32 * segment + int'($urandom_range(31, 0)));
    endfunction

    static function automatic logic [DATA_BITS-1:0] random_words();
      logic [DATA_BITS-1:0] words;
      for (int lane = 0; lane < LANE_COUNT; lane++)
        words[WORD_BITS*lane +: WORD_BITS] = make_word(random_energy(), 10'($urandom_range(1023, 0)));
      return words;
    endfunction

    // Idle cycles carry no valid word, or with stray_words valid words of
    // high energy and no marker, which lie outside every crossing.
    static function automatic cycle_t idle_cycle();
      cycle_t cycle;
      for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++)
        cycle.data[quadrant] = DATA_BITS'({$urandom(), $urandom(), $urandom(), $urandom()});
      cycle.valid  = '0;
      cycle.marker = 4'($urandom_range(15, 0));
      if (stray_words) begin
        for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++)
          for (int lane = 0; lane < LANE_COUNT; lane++)
            cycle.data[quadrant][WORD_BITS*lane +: WORD_BITS] =
              make_word(12'($urandom_range(4095, 3072)), 10'($urandom_range(1023, 0)));
        cycle.valid  = '1;
        cycle.marker = '0;
      end
      return cycle;
    endfunction

    static function automatic crossing_cycles_t random_crossing();
      crossing_cycles_t cycles;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++)
          cycles[slot].data[quadrant] = random_words();
        cycles[slot].valid  = '1;
        cycles[slot].marker = (slot == 0) ? 4'hf : 4'h0;
      end
      return cycles;
    endfunction

    static function automatic void push_cycles(crossing_cycles_t cycles);
      for (int slot = 0; slot < SLOT_COUNT; slot++) cycle_queue.push_back(cycles[slot]);
      crossings_pushed++;
    endfunction

    static function automatic logic [31:0] random_coef();
      if ($urandom_range(3, 0) == 0) return $urandom();
      return make_coef(int'($urandom_range(127, 0)) - 64, int'($urandom_range(400, 0)) - 200,
                       int'($urandom_range(600, 0)) - 300);
    endfunction

    static function automatic logic [11:0] random_gain();
      if ($urandom_range(31, 0) == 0) return 12'($urandom_range(8, 0));
      return 12'($urandom_range(4095, 256));
    endfunction

    static function automatic logic [31:0] random_window();
      int low;
      int high;
      low  = int'($urandom_range(350, 0));
      high = int'($urandom_range(1023, low + 100));
      return {6'd0, 10'(high), 6'd0, 10'(low)};
    endfunction

    static function automatic void choose_segments(int count);
      int segment;
      segments.delete();
      while (segments.size() < count) begin
        segment = int'($urandom_range(127, 0));
        if (!(segment inside {segments})) segments.push_back(segment);
      end
    endfunction

    // ========================================================================
    // Sequences
    // ========================================================================

    static task automatic wait_core(input int cycles);
      repeat (cycles) @(posedge core_clk);
      #(drive_ns);
    endtask

    static task automatic wait_crossings(input int count);
      int target;
      target = crossings_pushed + count;
      while (crossings_pushed < target) wait_core(1);
    endtask

    static task automatic wait_drained();
      int cycles;
      cycles = 0;
      while (cycle_queue.size() > 0 || expected.size() > 0 || building_active || finishing_active) begin
        wait_core(1);
        cycles++;
        if (cycles > 4000) begin
          fail("traffic did not drain");
          break;
        end
      end
      wait_core(4);
    endtask

    static task automatic stop_traffic();
      auto_traffic = 1'b0;
      wait_drained();
    endtask

    // Software's way: poll STATUS until BUSY is 0, then let the bench's own
    // timing agree before a coefficient access.
    static task automatic wait_not_busy();
      logic [31:0] status;
      logic [1:0]  response;
      int          polls;
      polls = 0;
      do begin
        axi_read(ADDR_STATUS, status, response);
        polls++;
      end while (status[0] && polls < 40);
      if (status[0]) fail("BUSY stays 1 with RUN at 0");
      while (busy_expectation(core_edge) != BUSY_ZERO) wait_core(1);
    endtask

    static task automatic set_run(input bit run);
      axi_write(ADDR_CTRL, {31'd0, run});
    endtask

    static task automatic load_coefficients(input bit fresh);
      logic [8:0] address;
      foreach (segments[index]) begin
        for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
          for (int lane = 0; lane < LANE_COUNT; lane++) begin
            for (int slot = 0; slot < SLOT_COUNT; slot++) begin
              address = coef_address(slot, 12'(32 * segments[index]));
              if (fresh || !coef_known[quadrant][lane][address])
                axi_write(coef_bus_address(quadrant, lane, address), random_coef());
            end
          end
        end
      end
    endtask

    static task automatic write_random_gains(input int count);
      for (int index = 0; index < count; index++)
        axi_write(gain_address($urandom_range(3, 0), $urandom_range(CHANNEL_COUNT - 1, 0)), 32'(random_gain()));
    endtask

    // Random gains differ between the channels of a quadrant, so a channel
    // that takes another's gain changes the frames.
    static task automatic write_all_gains(input bit random_values, input logic [11:0] value = 12'd0);
      logic [11:0] used[$];
      logic [11:0] gain;
      for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
        used.delete();
        for (int channel = 0; channel < CHANNEL_COUNT; channel++) begin
          gain = value;
          if (random_values) begin
            do gain = random_gain(); while (gain inside {used});
          end
          used.push_back(gain);
          axi_write(gain_address(quadrant, channel), 32'(gain));
        end
      end
    endtask

    // Coefficients for the chosen segments, gains and window, then RUN
    static task automatic start_state(input int segment_count, input bit random_gains, input bit window);
      choose_segments(segment_count);
      wait_not_busy();
      load_coefficients(1'b1);
      if (random_gains) write_all_gains(1'b1);
      if (window) axi_write(ADDR_WINDOW, random_window());
      set_run(1'b1);
    endtask

    static task automatic check_reset_values();
      check_read(ADDR_CTRL);
      check_read(ADDR_STATUS);
      check_read(ADDR_WINDOW);
      check_read(ADDR_INFO);
    endtask

    // ========================================================================
    // Test: sustained workload
    // ========================================================================

    static task automatic test_workload();
      real channels_per_cycle;
      real frame_interval;
      int  crossings;

      start_state(4, 1'b1, 1'b1);
      wait_core(8);

      measuring       = 1'b1;
      measured_frames = 0;
      crossings       = crossings_pushed;
      auto_traffic    = 1'b1;
      wait_crossings(workload_crossings);
      stop_traffic();
      measuring = 1'b0;
      crossings = crossings_pushed - crossings;

      if (measured_frames != crossings)
        fail($sformatf("%0d frames for %0d crossings", measured_frames, crossings));
      check_read(ADDR_STATUS);
      check_read(ADDR_CTRL);

      if (measured_frames > 1) begin
        channels_per_cycle = real'(measured_frames) * CHANNEL_COUNT * QUADRANT_COUNT
                             / real'(measure_last - measure_first + SLOT_COUNT);
        frame_interval     = real'(measure_last - measure_first) / real'(measured_frames - 1);
        $display("FIGURE channels_per_cycle %s", figure_text(channels_per_cycle));
        $display("FIGURE frame_interval_cycles %s", figure_text(frame_interval));
        if (frame_interval > 3.0) fail($sformatf("frame interval %0.3f cycles, expected 3", frame_interval));
      end
    endtask

    // ========================================================================
    // Test: register access and errors
    // ========================================================================

    static task automatic check_quadrant_gains(input int quadrant);
      for (int channel = 0; channel < CHANNEL_COUNT; channel++) check_read(gain_address(quadrant, channel));
    endtask

    static task automatic check_coef_row(input int quadrant, input int word);
      for (int lane = 0; lane < LANE_COUNT; lane++) check_read(coef_bus_address(quadrant, lane, word));
    endtask

    static task automatic test_unmapped();
      logic [16:0] addresses[$];
      logic [31:0] data;
      logic [1:0]  response;
      int          quadrant;
      int          word;

      addresses = '{17'h00010, 17'h00014, 17'h00040, 17'h000fc, 17'h00200, 17'h00204, 17'h00800,
                    17'h04000, 17'h0fffc, 17'h0ff00};
      foreach (addresses[index]) begin
        axi_read(addresses[index], data, response);
        axi_write(addresses[index], $urandom());
      end
      check_read(ADDR_CTRL);
      check_read(ADDR_STATUS);
      check_read(ADDR_WINDOW);

      // gain channels past the last one
      for (int channel = CHANNEL_COUNT; channel < 16; channel++) begin
        quadrant = $urandom_range(3, 0);
        axi_read(gain_address(quadrant, channel), data, response);
        axi_write(gain_address(quadrant, channel), 32'($urandom_range(4095, 0)));
        check_quadrant_gains(quadrant);
      end

      // coefficient lanes past the last one
      for (int lane = LANE_COUNT; lane < 8; lane++) begin
        quadrant = $urandom_range(3, 0);
        word     = $urandom_range(511, 0);
        axi_read(coef_bus_address(quadrant, lane, word), data, response);
        axi_write(coef_bus_address(quadrant, lane, word), $urandom());
        check_coef_row(quadrant, word);
      end
    endtask

    // AW setting RUN and AR to coefficient space: same cycle, read one cycle
    // earlier, and read accepted before the write is presented.
    static task automatic run_and_coef_read(input int read_lead, input bit write_after_read);
      axi_op_t op;
      int      quadrant;
      int      lane;
      int      word;
      bit      write_first;

      quadrant = $urandom_range(3, 0);
      lane     = $urandom_range(LANE_COUNT - 1, 0);
      word     = $urandom_range(511, 0);
      axi_write(coef_bus_address(quadrant, lane, word), $urandom());
      while (busy_expectation(core_edge) != BUSY_ZERO) wait_core(1);

      op                  = write_op(ADDR_CTRL, 32'd1, 4'hf);
      op.do_read          = 1'b1;
      op.raddr            = coef_bus_address(quadrant, lane, word);
      op.read_lead        = read_lead;
      op.write_after_read = write_after_read;
      axi_run(op);

      write_first = op.aw_edge < op.ar_edge;
      if (op.bresp != OKAY) fail("write of RUN next to a COEF read was refused");
      if (read_lead == 0 && !write_after_read && !write_first)
        fail("write and read presented together: the read was accepted first");
      if (write_first) begin
        if (op.ar_edge <= op.b_edge) fail("read accepted before the write response was taken");
        if (op.rresp != SLVERR) fail("COEF read after the write setting RUN was not refused");
      end else begin
        if (op.aw_edge <= op.r_edge) fail("write accepted before the read response was taken");
        if (op.rresp != OKAY) fail("COEF read accepted before the write setting RUN was refused");
      end
      $display("RUN write and COEF read, read lead %0d%0s: %0s first, read %0s", read_lead,
               write_after_read ? " (after acceptance)" : "", write_first ? "write" : "read",
               op.rresp == OKAY ? "OKAY" : "SLVERR");

      check_read(ADDR_CTRL);
      set_run(1'b0);
      wait_not_busy();
    endtask

    // COEF access between RUN falling and BUSY falling. The words of the last
    // crossing taken stay in the partition until 14 edges after its slot 0,
    // so an access answered by then met BUSY at 1.
    static task automatic coef_while_busy();
      axi_op_t op;
      int      quadrant;
      int      lane;
      int      word;
      bit      landed[2];
      bit      use_read;
      longint  answered;

      landed = '{1'b0, 1'b0};
      for (int attempt = 0; attempt < 8 && !(landed[0] && landed[1]); attempt++) begin
        use_read = attempt[0];
        quadrant = $urandom_range(3, 0);
        lane     = $urandom_range(LANE_COUNT - 1, 0);
        word     = 384 + $urandom_range(127, 0);
        axi_write(coef_bus_address(quadrant, lane, word), $urandom());

        set_run(1'b1);
        auto_traffic = 1'b1;
        wait_crossings(12);
        set_run(1'b0);
        op = use_read ? read_op(coef_bus_address(quadrant, lane, word))
                      : write_op(coef_bus_address(quadrant, lane, word), $urandom(), 4'hf);
        axi_run(op);
        auto_traffic = 1'b0;
        wait_drained();

        answered = use_read ? op.r_first_edge : op.b_first_edge;
        if (answered <= last_framed_start + 14) begin
          landed[use_read] = 1'b1;
          if ((use_read ? op.rresp : op.bresp) != SLVERR)
            fail($sformatf("COEF %0s answered at edge %0d, while the crossing at edge %0d was in the partition, was not refused",
                           use_read ? "read" : "write", answered, last_framed_start));
        end
        wait_not_busy();
        check_read(coef_bus_address(quadrant, lane, word));
      end
      if (!landed[0]) fail("no COEF write landed while BUSY was 1");
      if (!landed[1]) fail("no COEF read landed while BUSY was 1");
    endtask

    static task automatic test_axi();
      axi_op_t     op;
      int          quadrant;
      int          lane;
      int          word;
      logic [31:0] data;
      logic [1:0]  response;

      // reset values
      check_reset_values();
      for (int index = 0; index < QUADRANT_COUNT; index++) check_quadrant_gains(index);

      // gains, full and partial strobes, address and data presented apart
      write_all_gains(1'b1);
      for (int delay = -2; delay <= 2; delay++) begin
        op            = write_op(gain_address($urandom_range(3, 0), $urandom_range(CHANNEL_COUNT - 1, 0)),
                                 32'(random_gain()), 4'hf);
        op.data_delay = delay;
        axi_run(op);
        check_read(op.waddr);
      end
      for (int index = 0; index < 16; index++)
        axi_write(gain_address($urandom_range(3, 0), $urandom_range(CHANNEL_COUNT - 1, 0)), $urandom(),
                  4'($urandom_range(15, 0)));
      for (int index = 0; index < QUADRANT_COUNT; index++) check_quadrant_gains(index);

      // window, with ignored address bits
      for (int index = 0; index < 8; index++) begin
        axi_write(ADDR_WINDOW | 17'($urandom_range(3, 0)), $urandom(), 4'($urandom_range(15, 0)));
        check_read(ADDR_WINDOW | 17'($urandom_range(3, 0)));
      end

      // coefficient words
      random_ready = 1'b1;
      for (int index = 0; index < 24; index++) begin
        quadrant = $urandom_range(3, 0);
        lane     = $urandom_range(LANE_COUNT - 1, 0);
        word     = (index == 0) ? 0 : (index == 1) ? 511 : $urandom_range(511, 0);
        axi_write(coef_bus_address(quadrant, lane, word), $urandom());
        check_read(coef_bus_address(quadrant, lane, word));
        axi_write(coef_bus_address(quadrant, lane, word), $urandom(), 4'($urandom_range(15, 0)));
        check_read(coef_bus_address(quadrant, lane, word) | 17'($urandom_range(3, 0)));
      end
      random_ready = 1'b0;

      // control, status and information
      axi_write(ADDR_CTRL, 32'hffff_ffff, 4'h0);
      check_read(ADDR_CTRL);
      axi_write(ADDR_CTRL, 32'hffff_fffe);
      check_read(ADDR_CTRL);
      axi_write(ADDR_STATUS, 32'hffff_ffff);
      check_read(ADDR_STATUS);
      check_read(ADDR_INFO | 17'h3);

      test_unmapped();

      // COEF while RUN is 1
      quadrant = $urandom_range(3, 0);
      lane     = $urandom_range(LANE_COUNT - 1, 0);
      word     = $urandom_range(511, 0);
      axi_write(coef_bus_address(quadrant, lane, word), $urandom());
      set_run(1'b1);
      axi_read(coef_bus_address(quadrant, lane, word), data, response);
      axi_write(coef_bus_address(quadrant, lane, word), $urandom());
      check_read(ADDR_STATUS);
      set_run(1'b0);
      wait_not_busy();
      check_read(coef_bus_address(quadrant, lane, word));

      // RUN write meeting a COEF read
      run_and_coef_read(0, 1'b0);
      run_and_coef_read(1, 1'b0);
      run_and_coef_read(1, 1'b1);
      run_and_coef_read(0, 1'b0);

      // COEF while BUSY, with traffic
      choose_segments(1);
      load_coefficients(1'b1);
      coef_while_busy();
    endtask

    // ========================================================================
    // Test: RUN cleared in mid-traffic
    // ========================================================================

    static task automatic test_run_stop();
      int frames_before;

      start_state(2, 1'b1, 1'b1);
      auto_traffic = 1'b1;
      wait_crossings(40);

      frames_before = frames_seen;
      set_run(1'b0);
      wait_crossings(30);
      wait_not_busy();
      if (expected.size() > 0 || building_active) fail("crossings still expected after BUSY fell");
      $display("RUN cleared: %0d frames after the write, %0d crossings ignored since",
               frames_seen - frames_before, 30);

      // new coefficients while words keep arriving
      load_coefficients(1'b1);
      foreach (segments[index]) begin
        for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
          check_coef_row(quadrant, coef_address(0, 12'(32 * segments[index])));
          check_coef_row(quadrant, coef_address(2, 12'(32 * segments[index])));
        end
      end

      set_run(1'b1);
      wait_crossings(40);
      check_read(ADDR_STATUS);
      stop_traffic();

      // A lone crossing after idle lanes, with RUN cleared around its slot 0.
      // Slot 0 is sampled from 4 edges before the write's handshake to 7
      // after, so one crossing starts on the edge where the quadrants' copy
      // of RUN falls, and it must still run to its end.
      for (int lead = 0; lead < 12; lead++) begin
        set_run(1'b1);
        wait_core(16);
        @(posedge axi_clk);
        fork
          set_run(1'b0);
          begin
            #(period_ns * (lead + 0.6));
            send(random_crossing());
          end
        join
        wait_drained();
        wait_not_busy();
      end
      set_run(1'b1);

      // stray words after slot 2 and between crossings, then RUN cleared
      // while they keep arriving
      stray_words = 1'b1;
      for (int index = 0; index < 12; index++) send(random_crossing(), $urandom_range(3, 1));
      wait_drained();
      check_read(ADDR_STATUS);
      set_run(1'b0);
      wait_not_busy();
      check_read(ADDR_STATUS);
      stray_words = 1'b0;
    endtask

    // ========================================================================
    // Test: RUN falling on a marked slot word
    // ========================================================================

    // words of the lowest or the highest chosen segment
    static function automatic logic [DATA_BITS-1:0] segment_words(bit upper);
      logic [DATA_BITS-1:0] words;
      int                   segment;
      segment = upper ? segments[segments.size() - 1] : segments[0];
      for (int lane = 0; lane < LANE_COUNT; lane++)
        words[WORD_BITS*lane +: WORD_BITS] = make_word(12'(32 * segment + int'($urandom_range(31, 0))),
                                                       10'($urandom_range(1023, 0)));
      return words;
    endfunction

    // One crossing, then one whose word in marked_slot is marked by the
    // quadrants in marked, then two more. With every quadrant marked, the
    // marked word is slot 0 of three words, as a digitizer would send them.
    // The words that the marker could cut off carry the upper energies, so
    // that they lead the frame.
    static task automatic run_fall_round(input int marked_slot, input logic [3:0] marked, input int lead);
      crossing_cycles_t crossing;
      cycle_t           cycles[$];

      crossing = random_crossing();
      foreach (crossing[slot]) cycles.push_back(crossing[slot]);

      crossing = random_crossing();
      if (marked == 4'hf) begin
        for (int slot = 0; slot < marked_slot; slot++) begin
          for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++)
            crossing[slot].data[quadrant] = segment_words(1'b0);
          cycles.push_back(crossing[slot]);
        end
        crossing = random_crossing();
        for (int slot = 0; slot < SLOT_COUNT; slot++)
          for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++)
            crossing[slot].data[quadrant] = segment_words(1'b1);
      end else begin
        for (int slot = 0; slot < SLOT_COUNT; slot++)
          for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++)
            crossing[slot].data[quadrant] = segment_words(marked[quadrant]);
        crossing[marked_slot].marker = marked;
      end
      foreach (crossing[slot]) cycles.push_back(crossing[slot]);

      for (int index = 0; index < 2; index++) begin
        crossing = random_crossing();
        foreach (crossing[slot]) cycles.push_back(crossing[slot]);
      end

      // The marked word is sampled lead + marked_slot - 5 core edges after
      // the edge at which the RUN write is accepted.
      set_run(1'b1);
      wait_core(16);
      @(posedge axi_clk);
      fork
        begin
          repeat (2) @(posedge axi_clk);
          set_run(1'b0);
        end
        begin
          #(period_ns * (lead + 0.6));
          foreach (cycles[index]) cycle_queue.push_back(cycles[index]);
          crossings_pushed += (marked == 4'hf) ? 5 : 4;
        end
      join
      wait_drained();
      wait_not_busy();

      wait_core(SETTLE_CYCLES);
      check_read(ADDR_STATUS);
      if (marker_err != '0) begin
        axi_write(ADDR_STATUS, 32'hf0);
        check_read(ADDR_STATUS);
      end
    endtask

    // Marked words in slot 1 and in slot 2, from every quadrant and from one
    // other than quadrant 0
    static task automatic test_run_fall();
      logic [3:0] marked;
      int         marked_slot;
      int         frames;
      int         set;
      int         clear;

      choose_segments(2);
      segments.sort();
      wait_not_busy();
      load_coefficients(1'b1);
      axi_write(ADDR_WINDOW, {6'd0, 10'd1023, 6'd0, 10'd0});

      for (int variant = 0; variant < 4; variant++) begin
        marked_slot = 1 + variant % 2;
        marked      = (variant < 2) ? 4'hf : 4'(1 << $urandom_range(3, 1));
        frames      = fall_frames;
        set         = fall_markers_set;
        clear       = fall_markers_clear;
        for (int lead = 0; lead < FALL_SWEEP_CYCLES; lead++) run_fall_round(marked_slot, marked, lead);

        $display("RUN falling on slot %0d marked by quadrants %b: %0d crossings ran to their end, MARKER_ERR %0d set, %0d clear",
                 marked_slot, marked, fall_frames - frames, fall_markers_set - set, fall_markers_clear - clear);
        if (marked == 4'hf && fall_frames == frames)
          fail($sformatf("no crossing ran to its end over a marked word in slot %0d", marked_slot));
        if (marked != 4'hf && fall_markers_clear == clear)
          fail($sformatf("no marked word in slot %0d of quadrant %b met RUN at 0", marked_slot, marked));
      end
    endtask

    // ========================================================================
    // Test: resets
    // ========================================================================

    // One round: a transfer of the given kind, and a reset that falls at a
    // random phase of core cycle fall_cycle after the axi edge before the
    // transfer. Cycles 0 and 1 lie before its first VALID, so a reset can
    // meet the edge at which READY would rise.
    static task automatic reset_round(input bit reset_core, input bit reset_axi, input int kind, input int fall_cycle);
      axi_op_t     op;
      logic [16:0] address;
      int          quadrant;
      int          channel;
      int          lane;
      int          word;

      quadrant = $urandom_range(3, 0);
      channel  = $urandom_range(CHANNEL_COUNT - 1, 0);
      lane     = $urandom_range(LANE_COUNT - 1, 0);
      word     = coef_address($urandom_range(2, 0), 12'(32 * segments[$urandom_range(segments.size() - 1, 0)]));

      case (kind)
        0: op = write_op(gain_address(quadrant, channel), 32'(random_gain()), 4'hf);
        1: op = write_op(ADDR_WINDOW, random_window(), 4'hf);
        2: op = read_op(gain_address(quadrant, channel));
        3: op = read_op(ADDR_WINDOW);
        default: begin
          set_run(1'b0);
          wait_not_busy();
          if (kind == 4) op = write_op(coef_bus_address(quadrant, lane, word), random_coef(), 4'hf);
          else op = read_op(coef_bus_address(quadrant, lane, word));
        end
      endcase

      @(posedge axi_clk);
      fork
        axi_run(op);
        begin
          #(period_ns * (fall_cycle + phase_fraction()));
          pulse_reset(reset_core, reset_axi);
        end
      join

      // access in the first axi cycle after the reset ends
      address = op.do_write ? op.waddr : op.raddr;
      if (reset_core) check_read(ADDR_CTRL);
      check_read(address);

      if (reset_core) begin
        check_reset_values();
        wait_not_busy();
        check_coef_row(quadrant, word);
        check_read(gain_address(quadrant, channel));
      end else begin
        check_read(ADDR_CTRL);
        check_read(ADDR_WINDOW);
        check_read(ADDR_STATUS);
      end
    endtask

    // Transfer kinds 0 to 5: gain write, window write, gain read, window
    // read, COEF write, COEF read
    static task automatic test_reset(input bit reset_core, input bit reset_axi);
      start_state(2, 1'b1, 1'b1);
      auto_traffic = 1'b1;
      wait_crossings(20);

      for (int kind = 0; kind < 6; kind++) begin
        for (int fall_cycle = 0; fall_cycle < SWEEP_CYCLES; fall_cycle++) begin

          // random start state with traffic
          if (!cur.run) begin
            load_coefficients(1'b0);
            set_run(1'b1);
          end
          write_random_gains(2);
          axi_write(ADDR_WINDOW, random_window());
          wait_core($urandom_range(24, 0));

          reset_round(reset_core, reset_axi, kind, fall_cycle);
        end
      end

      if (!cur.run) begin
        load_coefficients(1'b0);
        set_run(1'b1);
      end
      wait_crossings(20);
      stop_traffic();
    endtask

    // ========================================================================
    // Test: AXI reset just after READY rose
    // ========================================================================

    // The master presents a transfer after axi edge a0, and the slave raises
    // READY at a1. The AXI reset falls before a2, and the master, reset with
    // it, drops VALID at once and leaves other payload on the bus. The
    // slave's reset takes effect two axi edges after the port falls, so at
    // a2 READY is 1, VALID is 0, and no transfer takes place.
    // Kinds 0 to 2 present a GAIN write and leave a WINDOW, GAIN or CTRL
    // write on the bus, and kind 3 presents a GAIN read and leaves a WINDOW
    // read. The fixed case writes the gain of quadrant 1 channel 3, leaves
    // 0x03FF0005 for WINDOW and resets 1 ns after a1.
    static task automatic ready_reset_round(input int kind, input bit fixed_case);
      axi_op_t     op;
      logic [16:0] other_address;
      logic [31:0] other_data;
      int          quadrant;
      int          channel;
      int          other_quadrant;
      int          other_channel;

      quadrant = fixed_case ? 1 : $urandom_range(3, 0);
      channel  = fixed_case ? 3 : $urandom_range(CHANNEL_COUNT - 1, 0);
      if (kind == 3) op = read_op(gain_address(quadrant, channel));
      else op = write_op(gain_address(quadrant, channel), 32'(random_gain()), 4'hf);

      case (kind)
        1: begin
          do begin
            other_quadrant = $urandom_range(3, 0);
            other_channel  = $urandom_range(CHANNEL_COUNT - 1, 0);
          end while (other_quadrant == quadrant && other_channel == channel);
          other_address = gain_address(other_quadrant, other_channel);
          do other_data = 32'(random_gain()); while (other_data[11:0] == cur.gains[other_quadrant][other_channel]);
        end
        2: begin
          other_address = ADDR_CTRL;
          other_data    = 32'd0;
        end
        default: begin
          other_address = ADDR_WINDOW;
          other_data    = fixed_case ? 32'h03ff_0005 : random_window();
          while (other_data == window_image(cur)) other_data = random_window();
        end
      endcase

      @(posedge axi_clk);
      #(drive_ns);
      if (kind == 3) begin
        s_axi_araddr  = op.raddr;
        s_axi_arvalid = 1'b1;
      end else begin
        s_axi_awaddr  = op.waddr;
        s_axi_wdata   = op.wdata;
        s_axi_wstrb   = op.wstrb;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
      end

      @(posedge axi_clk);
      #(fixed_case ? 1.0 : period_ns * (phase_fraction() + $urandom_range(1, 0)));
      if (kind == 3 ? !s_axi_arready : !(s_axi_awready && s_axi_wready))
        fail("bench: READY did not rise for the presented transfer");
      fork
        pulse_reset(1'b0, 1'b1);
        begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
          s_axi_arvalid = 1'b0;
          s_axi_awaddr  = other_address;
          s_axi_wdata   = other_data;
          s_axi_wstrb   = 4'hf;
          s_axi_araddr  = other_address;

          // READY and no VALID at this edge, yet the GAIN write may count
          @(posedge axi_clk);
          if (kind != 3) begin
            write_accepted(op, core_edge);
            if (op.change_id >= 0) pending_change_id = op.change_id;
          end
        end
      join
      axi_idle_outputs();

      check_read(other_address);
      check_read(gain_address(quadrant, channel));
      check_read(ADDR_CTRL);
      check_read(ADDR_WINDOW);
      check_read(ADDR_STATUS);
    endtask

    static task automatic test_axi_reset_ready();
      start_state(2, 1'b1, 1'b1);
      auto_traffic = 1'b1;
      wait_crossings(10);
      for (int round = 0; round < 8; round++) ready_reset_round(round % 4, round < 4);
      wait_crossings(10);
      stop_traffic();
    endtask

    // ========================================================================
    // Test: marker errors
    // ========================================================================

    static task automatic marker_case(input int quadrant, input int shift, input bit drop_valid);
      crossing_cycles_t crossing;
      cycle_t           cycles[$];
      int               marked;

      for (int index = 0; index < 5; index++) begin
        crossing = random_crossing();
        for (int slot = 0; slot < SLOT_COUNT; slot++) cycles.push_back(crossing[slot]);
      end

      // crossing 2 is the one whose marker moves
      marked = 2 * SLOT_COUNT;
      if (drop_valid) begin
        cycles[marked].valid[quadrant] = 1'b0;
      end else begin
        cycles[marked].marker[quadrant]         = 1'b0;
        cycles[marked + shift].marker[quadrant] = 1'b1;
      end
      while (cycle_queue.size() > 0) wait_core(1);
      foreach (cycles[index]) cycle_queue.push_back(cycles[index]);
      crossings_pushed += 5;

      wait_drained();
      wait_core(SETTLE_CYCLES);
      check_read(ADDR_STATUS);

      // clear one bit at a time, then the rest with strobes off and on
      for (int other = 1; other < QUADRANT_COUNT; other++) begin
        if (marker_err[other]) begin
          axi_write(ADDR_STATUS, 32'(1 << (4 + other)));
          check_read(ADDR_STATUS);
        end
      end
      axi_write(ADDR_STATUS, 32'hf0, 4'h0);
      check_read(ADDR_STATUS);
      axi_write(ADDR_STATUS, 32'hf0);
      check_read(ADDR_STATUS);
    endtask

    static task automatic test_markers();
      start_state(1, 1'b1, 1'b0);
      auto_traffic = 1'b1;
      wait_crossings(6);
      auto_traffic = 1'b0;

      for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
        marker_case(quadrant, -1, 1'b0);
        marker_case(quadrant, 1, 1'b0);
      end
      marker_case($urandom_range(3, 1), 0, 1'b1);

      auto_traffic = 1'b1;
      wait_crossings(6);
      stop_traffic();
    endtask

    // ========================================================================
    // Test: window writes during crossings
    // ========================================================================

    static task automatic test_window();
      logic [31:0] windows[2];

      start_state(2, 1'b1, 1'b0);
      windows[0] = {6'd0, 10'd1023, 6'd0, 10'd0};
      windows[1] = random_window();
      axi_write(ADDR_WINDOW, windows[0]);
      auto_traffic = 1'b1;
      wait_crossings(12);

      for (int index = 0; index < 12; index++) begin
        // the write starts on the next axi edge, at each phase of a crossing in turn
        do wait_core(1); while (core_edge[0] || (core_edge + 1 - last_start_edge) % 3 != index % 3);
        axi_write(ADDR_WINDOW, windows[(index + 1) % 2]);
        wait_core(40);
        if (index % 4 == 3) begin
          write_random_gains(1);
          wait_core(40);
        end
      end

      // empty and single-value windows
      axi_write(ADDR_WINDOW, {6'd0, 10'd100, 6'd0, 10'd900});
      wait_crossings(15);
      axi_write(ADDR_WINDOW, {6'd0, 10'd0, 6'd0, 10'd0});
      wait_crossings(15);
      axi_write(ADDR_WINDOW, {6'd0, 10'd1023, 6'd0, 10'd1023});
      wait_crossings(15);
      stop_traffic();
      $display("window changes: %0d frames matched only the old limits, %0d only the new",
               frames_ambiguous_old, frames_ambiguous_new);
      if (frames_ambiguous_old == 0 || frames_ambiguous_new == 0)
        fail("the window writes did not separate old and new limits in any frame");
    endtask

    // ========================================================================
    // Test: extremes
    // ========================================================================

    static function automatic crossing_cycles_t uniform_crossing(logic [11:0] energy, logic [9:0] toa, bit random_toa);
      crossing_cycles_t cycles;
      cycles = random_crossing();
      for (int slot = 0; slot < SLOT_COUNT; slot++)
        for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++)
          for (int lane = 0; lane < LANE_COUNT; lane++)
            cycles[slot].data[quadrant][WORD_BITS*lane +: WORD_BITS] =
              make_word(energy, random_toa ? 10'($urandom_range(1023, 0)) : toa);
      return cycles;
    endfunction

    static task automatic send(input crossing_cycles_t cycles, input int gap = 0);
      push_cycles(cycles);
      repeat (gap) cycle_queue.push_back(idle_cycle());
    endtask

    static task automatic test_extremes();
      crossing_cycles_t crossing;
      crossing_cycles_t high;
      cycle_t           cycle;

      // segments 0 and 127 with extreme coefficients, plus two random ones
      choose_segments(2);
      if (!(0 inside {segments})) segments.push_back(0);
      if (!(127 inside {segments})) segments.push_back(127);
      wait_not_busy();
      load_coefficients(1'b1);
      for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
        for (int lane = 0; lane < LANE_COUNT; lane++) begin
          axi_write(coef_bus_address(quadrant, lane, coef_address(0, 12'd4095)), make_coef(-512, -1024, -1024));
          axi_write(coef_bus_address(quadrant, lane, coef_address(1, 12'd4095)), make_coef(511, 1023, 1023));
          axi_write(coef_bus_address(quadrant, lane, coef_address(1, 12'd0)), make_coef(-1, 0, -1024));
        end
      end

      // full energy and full gain on every channel
      write_all_gains(1'b0, 12'd4095);
      set_run(1'b1);
      send(uniform_crossing(12'd4095, 10'd0, 1'b1));
      send(uniform_crossing(12'd4095, 10'd1023, 1'b0));
      send(uniform_crossing(12'd4095, 10'd0, 1'b0), 2);

      // full-width sums that differ, all above the frame's limit at five lanes
      crossing = uniform_crossing(12'd4095, 10'd500, 1'b1);
      for (int quadrant = 1; quadrant < QUADRANT_COUNT; quadrant++)
        for (int slot = 0; slot < SLOT_COUNT; slot++) crossing[slot].data[quadrant] = '0;
      crossing[0].data[0][11:0]  = 12'd4064;
      crossing[2].data[0][11:0]  = 12'd4064;
      crossing[2].data[0][33:22] = 12'd4064;
      send(crossing);

      // ties on equal sums go to the lower cell
      send(uniform_crossing(random_energy(), 10'd0, 1'b1));
      crossing = random_crossing();
      high     = uniform_crossing(12'd4095, 10'd0, 1'b1);
      crossing[1].data[1] = high[1].data[1];
      crossing[2].data[3] = high[2].data[3];
      crossing[0].data[2] = high[0].data[2];
      send(crossing, 1);

      // zero sums: zero energy, and zero gain on one quadrant
      send(uniform_crossing(12'd0, 10'd0, 1'b1));
      crossing = uniform_crossing(12'd0, 10'd0, 1'b1);
      crossing[0].data[1] = random_words();
      send(crossing);
      wait_drained();
      for (int channel = 0; channel < CHANNEL_COUNT; channel++) axi_write(gain_address(2, channel), 32'd0);
      for (int index = 0; index < 3; index++) send(random_crossing());
      wait_drained();

      // random gains, random energies in the four segments
      write_all_gains(1'b1);
      for (int index = 0; index < 6; index++) send(random_crossing(), index % 2);

      // fewer than four passing cells
      crossing = random_crossing();
      for (int quadrant = 1; quadrant < QUADRANT_COUNT; quadrant++)
        for (int slot = 0; slot < SLOT_COUNT; slot++) crossing[slot].data[quadrant] = '0;
      send(crossing);
      crossing = random_crossing();
      for (int slot = 0; slot < SLOT_COUNT; slot++)
        for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++)
          if (slot + quadrant != 2) crossing[slot].data[quadrant] = '0;
      send(crossing);

      // valid low in slots 1 and 2, with data on the bus
      for (int index = 0; index < 6; index++) begin
        crossing = random_crossing();
        for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
          crossing[1].valid[quadrant] = 1'($urandom_range(1, 0));
          crossing[2].valid[quadrant] = 1'($urandom_range(1, 0));
        end
        crossing[1 + index % 2].valid = '0;
        send(crossing);
      end

      // a marker in slot 1 or slot 2 ends the crossing without a frame
      crossing = random_crossing();
      cycle_queue.push_back(crossing[0]);
      cycle_queue.push_back(crossing[1]);
      send(random_crossing());
      crossing = random_crossing();
      cycle_queue.push_back(crossing[0]);
      send(random_crossing());
      crossing = random_crossing();
      cycle_queue.push_back(crossing[0]);
      cycle_queue.push_back(crossing[1]);
      send(random_crossing(), 3);

      // a marker without valid interrupts nothing, words outside crossings are ignored
      crossing = random_crossing();
      crossing[1].marker = 4'hf;
      crossing[1].valid  = 4'h0;
      send(crossing);
      cycle        = idle_cycle();
      cycle.valid  = 4'hf;
      cycle.marker = 4'h0;
      cycle.data   = {random_words(), random_words(), random_words(), random_words()};
      cycle_queue.push_back(cycle);
      cycle_queue.push_back(cycle);
      cycle        = idle_cycle();
      cycle.marker = 4'hf;
      cycle_queue.push_back(cycle);
      send(random_crossing());

      // empty and single-value windows
      axi_write(ADDR_WINDOW, {6'd0, 10'd10, 6'd0, 10'd20});
      for (int index = 0; index < 3; index++) send(random_crossing());
      wait_drained();
      axi_write(ADDR_WINDOW, {6'd0, 10'd1023, 6'd0, 10'd1023});
      for (int index = 0; index < 3; index++) send(uniform_crossing(12'd4095, 10'd0, 1'b1));
      wait_drained();
      axi_write(ADDR_WINDOW, {6'd0, 10'd0, 6'd0, 10'd0});
      for (int index = 0; index < 3; index++) send(uniform_crossing(12'd4095, 10'd1023, 1'b1));
      wait_drained();
      $display("extremes: %0d crossings interrupted", interrupted_count);
      if (interrupted_count != 3) fail($sformatf("%0d crossings interrupted, expected 3", interrupted_count));
    endtask

    // ========================================================================
    // Test: clock gates held open by test_mode
    // ========================================================================

    // The bench takes every gain of the quadrant as written.
    static task automatic take_gains(input int quadrant, input logic [11:0] gain);
      while (changes.size() > 0) wait_core(1);
      for (int channel = 0; channel < CHANNEL_COUNT; channel++) base_config.gains[quadrant][channel] = gain;
      cur = base_config;
    endtask

    // The gain bank's write enable is its clock gates. With test_mode at 1
    // every gate is open, so one gain write in that mode loads every gain of
    // its quadrant. Other quadrants and WINDOW are rewritten before use.
    // scan_en stays 0, because in the scan-inserted netlist it turns every
    // flip-flop to shift.
    static task automatic gates_open_round(input int quadrant, input int written);
      logic [11:0] gain;

      gain = random_gain();
      for (int channel = 0; channel < CHANNEL_COUNT; channel++)
        axi_write(gain_address(quadrant, channel), 32'(~gain ^ 12'(channel)));
      check_quadrant_gains(quadrant);

      test_mode = 1'b1;
      wait_core(2);
      axi_write(gain_address(quadrant, written), {16'($urandom_range(65535, 0)), 4'd0, gain});
      wait_core(2);
      test_mode = 1'b0;
      wait_core(2);

      take_gains(quadrant, gain);
      check_quadrant_gains(quadrant);
    endtask

    static task automatic test_gates_open();
      int written;

      wait_not_busy();
      for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
        written = $urandom_range(CHANNEL_COUNT - 1, 0);
        gates_open_round(quadrant, written);
        gates_open_round(quadrant, (written + $urandom_range(CHANNEL_COUNT - 1, 1)) % CHANNEL_COUNT);
      end

      // functional mode again
      write_all_gains(1'b1);
      for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) check_quadrant_gains(quadrant);
      axi_write(ADDR_WINDOW, random_window());
      check_read(ADDR_WINDOW);
      choose_segments(2);
      load_coefficients(1'b1);
      set_run(1'b1);
      auto_traffic = 1'b1;
      wait_crossings(20);
      stop_traffic();
    endtask

    // ========================================================================
    // Run control
    // ========================================================================

    static task automatic finish_run();
      wait_drained();
      if (frames_seen > 0) begin
        $display("FIGURE latency_cycles %0d", latency_max);
        if (latency_min != FRAME_LATENCY || latency_max != FRAME_LATENCY)
          fail($sformatf("latency %0d to %0d cycles, expected %0d", latency_min, latency_max, FRAME_LATENCY));
      end
      $display("%0d frames checked, %0d errors", frames_seen, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    static function automatic void init_state();
      errors               = 0;
      judging              = 1'b0;
      base_config          = reset_config();
      cur                  = base_config;
      change_serial        = 0;
      epoch                = 0;
      marker_err           = '0;
      marker_err_either    = '0;
      run_settled_edge     = 0;
      busy_seen_zero       = 1'b1;
      pending_change_id    = -1;
      coef_pending         = 1'b0;
      auto_traffic         = 1'b0;
      stray_words          = 1'b0;
      crossings_pushed     = 0;
      framer               = '0;
      building_active      = 1'b0;
      finishing_active     = 1'b0;
      finishing_slot       = 0;
      fall_frames          = 0;
      fall_markers_set     = 0;
      fall_markers_clear   = 0;
      last_counted_edge    = 0;
      last_start_edge      = 0;
      interrupted_count    = 0;
      frame_count          = 0;
      count_clear_edge     = -1;
      frames_seen          = 0;
      last_framed_start    = 0;
      frames_ambiguous_old = 0;
      frames_ambiguous_new = 0;
      latency_min          = 1 << 30;
      latency_max          = 0;
      measuring            = 1'b0;
      measured_frames      = 0;
      measure_first        = 0;
      measure_last         = 0;
      core_reset_low       = 1'b0;
      axi_reset_low        = 1'b0;
      core_fall_edge       = -1;
      core_rise_edge       = -1;
      axi_fall_edge        = -1;
      axi_rise_edge        = -1;
      core_reset_count     = 0;
      axi_reset_count      = 0;
      expect_b             = 1'b0;
      expect_r             = 1'b0;
      random_ready         = 1'b0;
      for (int quadrant = 0; quadrant < QUADRANT_COUNT; quadrant++) begin
        differ_edge[quadrant] = -SETTLE_CYCLES;
        for (int lane = 0; lane < LANE_COUNT; lane++)
          for (int word = 0; word < COEF_WORDS; word++) begin
            coef_mem[quadrant][lane][word]   = '0;
            coef_known[quadrant][lane][word] = 1'b0;
          end
      end
    endfunction

  endclass

  // ==========================================================================
  // Processes
  // ==========================================================================

  // axi_clk rises on the odd core edges, so both clocks rise together there
  initial begin : clock_generator
    core_clk  = 1'b0;
    axi_clk   = 1'b0;
    core_edge = 0;
    wait (clocks_running);
    forever begin
      #(period_ns - high_ns);
      core_edge = core_edge + 1;
      core_clk  = 1'b1;
      axi_clk   = core_edge[0];
      #(high_ns);
      core_clk  = 1'b0;
    end
  end

  initial begin : traffic_driver
    cycle_t next;
    wait (clocks_running);
    forever begin
      @(posedge core_clk);
      bench::observe_cycle(core_edge, driven);
      #(drive_ns);
      if (cycle_queue.size() == 0 && auto_traffic) bench::push_cycles(bench::random_crossing());
      // The simulator folds a one-line if and else into a conditional and pops
      // before the size test, which lost the last queued cycle (slot 2).
      if (cycle_queue.size() > 0) begin
        next = cycle_queue[0];
        cycle_queue.delete(0);
      end else begin
        next = bench::idle_cycle();
      end
      driven     = next;
      dig_data   = next.data;
      dig_valid  = next.valid;
      dig_marker = next.marker;
    end
  end

  initial begin : frame_checker
    wait (clocks_running);
    forever begin
      @(posedge core_clk);
      #(drive_ns);
      bench::check_outputs(core_edge);
    end
  end

  initial begin : axi_monitor
    wait (clocks_running);
    forever begin
      @(posedge axi_clk);
      bench::check_axi(core_edge);
    end
  end

  initial begin : watchdog
    wait (clocks_running);
    #(WATCHDOG_CYCLES * period_ns);
    $display("ERROR: watchdog expired after %0d core cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    bench::init_state();
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("crossings=%d", workload_crossings)) workload_crossings = 300;
    void'($urandom(seed));
    high_ns  = $floor(period_ns * 500.0) / 1000.0;
    drive_ns = period_ns / 4.0;
    $display("test %s, seed %0d, core period %0.3f ns, %0d lanes", test_name, seed, period_ns, LANE_COUNT);

    // ports idle, resets inactive until the first random assertion
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    driven     = bench::idle_cycle();
    dig_data   = driven.data;
    dig_valid  = driven.valid;
    dig_marker = driven.marker;
    bench::axi_idle_outputs();
    clocks_running = 1'b1;

    // first reset of both domains, from a random time
    bench::random_phase(2);
    bench::pulse_reset(1'b1, 1'b1, RESET_CYCLES + $urandom_range(4, 0));
    bench::wait_core(4);
    judging = 1'b1;

    case (test_name)
      "workload":        bench::test_workload();
      "axi":             bench::test_axi();
      "run_stop":        bench::test_run_stop();
      "run_fall":        bench::test_run_fall();
      "reset_core":      bench::test_reset(1'b1, 1'b0);
      "reset_axi":       bench::test_reset(1'b0, 1'b1);
      "reset_both":      bench::test_reset(1'b1, 1'b1);
      "axi_reset_ready": bench::test_axi_reset_ready();
      "markers":         bench::test_markers();
      "window":          bench::test_window();
      "extremes":        bench::test_extremes();
      "gates_open":      bench::test_gates_open();
      default:           bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

endmodule
