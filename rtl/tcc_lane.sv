// ============================================================================
// tcc_lane.sv : gain, coefficient fetch, time walk and energy x time
// ============================================================================

module tcc_lane
  import tcc_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic                         run,
  // word from the input register
  input  logic                         word_valid,
  input  logic [1:0]                   word_slot,
  input  logic [WORD_W-1:0]            word,
  input  logic [SLOTS-1:0][GAIN_W-1:0] gain,
  // coefficient access
  input  logic                         coef_req,
  input  logic                         coef_write,
  input  logic [COEF_ADDR_W-1:0]       coef_addr,
  input  logic [31:0]                  coef_wdata,
  input  logic [3:0]                   coef_wstrb,
  output logic [31:0]                  coef_word,
  // result
  output logic                         active,
  output logic                         out_valid,
  output logic [EC_W-1:0]              out_ec,
  output logic [ET_W-1:0]              out_et
);

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int STAGES         = 10;
  localparam int ENERGY_W       = 12;
  localparam int TOA_W          = WORD_W - ENERGY_W;
  localparam int SEGMENT_LSB    = 5;
  localparam int GAIN_FRACTION  = 10;
  localparam int HORNER_SHIFT   = 12;

  localparam int C2_W           = 10;
  localparam int C1_W           = 11;
  localparam int C0_W           = 11;
  localparam int H1_W           = 12;
  localparam int WALK_W         = 13;
  localparam int DIFFERENCE_W   = WALK_W + 1;

  // multiplies are split in halves over two edges
  localparam int ENERGY_SPLIT   = ENERGY_W / 2;
  localparam int GAIN_SPLIT     = GAIN_W / 2;
  localparam int TIME_SPLIT     = TIME_W / 2;
  localparam int GAIN_PART_W    = ENERGY_W + GAIN_SPLIT;
  localparam int GAIN_PRODUCT_W = ENERGY_W + GAIN_W;
  localparam int C2_PART_W      = ENERGY_SPLIT + C2_W;
  localparam int C2_PRODUCT_W   = ENERGY_W + C2_W;
  localparam int H1_PART_W      = ENERGY_SPLIT + H1_W;
  localparam int H1_PRODUCT_W   = ENERGY_W + H1_W;
  localparam int ET_PART_W      = EC_W + TIME_SPLIT;

  localparam logic [TIME_W-1:0] TIME_MAX = '1;

  // delay lines, indexed by the edge that loads them
  logic [STAGES:1]            stage_valid;
  logic [STAGES:3][EC_W-1:0]  ec_delay;
  logic [5:1][ENERGY_W-1:0]   energy_delay;
  logic [7:1][TOA_W-1:0]      toa_delay;
  logic [6:4][C0_W-1:0]       c0_delay;

  // ==========================================================================
  // Lane clock gate
  // ==========================================================================

  logic              lane_clk;
  logic              gate_enable;
  logic              ram_enable;

  // The memory is clocked every cycle, so the gate stays open for the edge
  // after any access to clear its enable register.
  assign gate_enable = run | word_valid | coef_req | ram_enable | (|stage_valid);

  tcc_clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (lane_clk)
  );

  // ==========================================================================
  // Edge 1: memory inputs and gain select
  // ==========================================================================

  logic                      ram_write;
  logic                      ram_read;
  logic [COEF_ADDR_W-1:0]    ram_addr;
  logic [31:0]               ram_wdata;
  logic [3:0]                ram_wstrb;
  logic [31:0]               ram_bit_mask;
  logic [31:0]               ram_rdata;

  logic [ENERGY_W-1:0]       energy;
  logic [GAIN_W-1:0]         gain_next;
  logic [GAIN_W-1:0]         channel_gain;

  assign energy = word[ENERGY_W-1:0];

  // memory access, configuration first
  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
      ram_read   <= 1'b0;
      ram_addr   <= '0;
    end else if (coef_req) begin
      ram_enable <= 1'b1;
      ram_write  <= coef_write;
      ram_read   <= !coef_write;
      ram_addr   <= coef_addr;
    end else begin
      ram_enable <= word_valid;
      ram_write  <= 1'b0;
      ram_read   <= word_valid;
      ram_addr   <= {word_slot, energy[ENERGY_W-1:SEGMENT_LSB]};
    end
  end

  // write data
  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ram_wdata <= '0;
      ram_wstrb <= '0;
    end else begin
      ram_wdata <= coef_wdata;
      ram_wstrb <= coef_wstrb;
    end
  end

  assign ram_bit_mask = {{8{ram_wstrb[3]}}, {8{ram_wstrb[2]}}, {8{ram_wstrb[1]}}, {8{ram_wstrb[0]}}};

  // channel gain of this slot
  always_comb begin
    case (word_slot)
      2'd1:    gain_next = gain[1];
      2'd2:    gain_next = gain[2];
      default: gain_next = gain[0];
    endcase
  end

  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      channel_gain <= '0;
    end else begin
      channel_gain <= gain_next;
    end
  end

  // ==========================================================================
  // Edges 2 and 3: memory access, coefficient read and Ec = (E x G) >> 10
  // ==========================================================================

  tcc_coef_ram u_coef_ram (
    .clk      (core_clk),
    .mem_en   (ram_enable),
    .write_en (ram_write),
    .read_en  (ram_read),
    .addr     (ram_addr),
    .wdata    (ram_wdata),
    .bit_mask (ram_bit_mask),
    .rdata    (ram_rdata)
  );

  // These registers stay on the ungated clock, because configuration reads
  // return through them while RUN is 0 and the lane gate may be closed.
  always_ff @(posedge core_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      coef_word <= '0;
    end else begin
      coef_word <= ram_rdata;
    end
  end

  // gain multiply beside the memory access
  logic [GAIN_PART_W-1:0]    gain_low;
  logic [GAIN_PART_W-1:0]    gain_high;
  logic [GAIN_PRODUCT_W-1:0] gain_product;

  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      gain_low  <= '0;
      gain_high <= '0;
    end else begin
      gain_low  <= GAIN_PART_W'(energy_delay[1]) * GAIN_PART_W'(channel_gain[GAIN_SPLIT-1:0]);
      gain_high <= GAIN_PART_W'(energy_delay[1]) * GAIN_PART_W'(channel_gain[GAIN_W-1:GAIN_SPLIT]);
    end
  end

  assign gain_product = (GAIN_PRODUCT_W'(gain_high) << GAIN_SPLIT) + GAIN_PRODUCT_W'(gain_low);

  // ==========================================================================
  // Operand delay lines
  // ==========================================================================

  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage_valid  <= '0;
      ec_delay     <= '0;
      energy_delay <= '0;
      toa_delay    <= '0;
      c0_delay     <= '0;
    end else begin
      stage_valid  <= {stage_valid[STAGES-1:1], word_valid};
      ec_delay     <= {ec_delay[STAGES-1:3], EC_W'(gain_product >> GAIN_FRACTION)};
      energy_delay <= {energy_delay[4:1], energy};
      toa_delay    <= {toa_delay[6:1], word[WORD_W-1:ENERGY_W]};
      c0_delay     <= {c0_delay[5:4], coef_word[C0_W-1:0]};
    end
  end

  // ==========================================================================
  // Edges 4 and 5: h1 = c1 + ((E x c2) >>> 12)
  // ==========================================================================

  logic signed [C2_W-1:0]         c2;
  logic signed [C2_PART_W-1:0]    c2_low;
  logic signed [C2_PART_W-1:0]    c2_high;
  logic signed [C2_PRODUCT_W-1:0] c2_product;
  logic signed [C1_W-1:0]         c1;
  logic signed [H1_W-1:0]         h1;

  assign c2 = coef_word[31:22];

  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      c2_low  <= '0;
      c2_high <= '0;
      c1      <= '0;
    end else begin
      c2_low  <= C2_PART_W'(signed'({1'b0, energy_delay[3][ENERGY_SPLIT-1:0]})) * C2_PART_W'(c2);
      c2_high <= C2_PART_W'(signed'({1'b0, energy_delay[3][ENERGY_W-1:ENERGY_SPLIT]})) * C2_PART_W'(c2);
      c1      <= coef_word[21:11];
    end
  end

  assign c2_product = (C2_PRODUCT_W'(c2_high) <<< ENERGY_SPLIT) + C2_PRODUCT_W'(c2_low);

  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      h1 <= '0;
    end else begin
      h1 <= H1_W'(c1) + H1_W'(C2_W'(c2_product >>> HORNER_SHIFT));
    end
  end

  // ==========================================================================
  // Edges 6 and 7: walk = c0 + ((E x h1) >>> 12)
  // ==========================================================================

  logic signed [H1_PART_W-1:0]    h1_low;
  logic signed [H1_PART_W-1:0]    h1_high;
  logic signed [H1_PRODUCT_W-1:0] h1_product;
  logic signed [C0_W-1:0]         c0;
  logic signed [WALK_W-1:0]       walk;

  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      h1_low  <= '0;
      h1_high <= '0;
    end else begin
      h1_low  <= H1_PART_W'(signed'({1'b0, energy_delay[5][ENERGY_SPLIT-1:0]})) * H1_PART_W'(h1);
      h1_high <= H1_PART_W'(signed'({1'b0, energy_delay[5][ENERGY_W-1:ENERGY_SPLIT]})) * H1_PART_W'(h1);
    end
  end

  assign h1_product = (H1_PRODUCT_W'(h1_high) <<< ENERGY_SPLIT) + H1_PRODUCT_W'(h1_low);
  assign c0 = c0_delay[6];

  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      walk <= '0;
    end else begin
      walk <= WALK_W'(c0) + WALK_W'(H1_W'(h1_product >>> HORNER_SHIFT));
    end
  end

  // ==========================================================================
  // Edge 8: t = T - walk, clamped to 0 to 1023
  // ==========================================================================

  logic signed [DIFFERENCE_W-1:0] difference;
  logic [TIME_W-1:0]              t;
  logic [TIME_W-1:0]              t_next;

  assign difference = DIFFERENCE_W'(signed'({1'b0, toa_delay[7]})) - DIFFERENCE_W'(walk);

  always_comb begin
    if (difference < 0) begin
      t_next = '0;
    end else if (difference > DIFFERENCE_W'(TIME_MAX)) begin
      t_next = TIME_MAX;
    end else begin
      t_next = difference[TIME_W-1:0];
    end
  end

  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      t <= '0;
    end else begin
      t <= t_next;
    end
  end

  // ==========================================================================
  // Edges 9 and 10: Ec x t
  // ==========================================================================

  logic [ET_PART_W-1:0] et_low;
  logic [ET_PART_W-1:0] et_high;

  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      et_low  <= '0;
      et_high <= '0;
    end else begin
      et_low  <= ET_PART_W'(ec_delay[8]) * ET_PART_W'(t[TIME_SPLIT-1:0]);
      et_high <= ET_PART_W'(ec_delay[8]) * ET_PART_W'(t[TIME_W-1:TIME_SPLIT]);
    end
  end

  always_ff @(posedge lane_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      out_et <= '0;
    end else begin
      out_et <= (ET_W'(et_high) << TIME_SPLIT) + ET_W'(et_low);
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign out_ec    = ec_delay[STAGES];
  assign active    = |stage_valid;

endmodule
