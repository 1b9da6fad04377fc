// ============================================================================
// tcc_divider.sv : pipelined restoring divider for the weighted time
// ============================================================================

module tcc_divider
  import tcc_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  // cell in
  input  logic                in_valid,
  input  logic                in_marker,
  input  logic                in_differ,
  input  logic [SUM_E_W-1:0]  in_sum_e,
  input  logic [SUM_ET_W-1:0] in_sum_et,
  // cell out
  output logic                out_valid,
  output logic                out_marker,
  output logic                out_differ,
  output logic [SUM_E_W-1:0]  out_sum_e,
  output logic [TIME_W-1:0]   out_time
);

  localparam int STEPS = TIME_W;

  // ==========================================================================
  // Valid and differ flags
  // ==========================================================================

  // The flags run on the free clock. A differ flag is kept even without a
  // valid cell, because a quadrant that sends nothing in a crossing differs.
  logic [STEPS-1:0] step_valid;
  logic [STEPS-1:0] step_differ;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid  <= '0;
      step_differ <= '0;
      out_valid   <= 1'b0;
      out_differ  <= 1'b0;
    end else begin
      step_valid  <= {step_valid[STEPS-2:0], in_valid};
      step_differ <= {step_differ[STEPS-2:0], in_differ};
      out_valid   <= step_valid[STEPS-1];
      out_differ  <= step_differ[STEPS-1];
    end
  end

  // ==========================================================================
  // Restoring steps
  // ==========================================================================

  // Because sum_et <= 1023 x sum_e, sum_et >> 10 is below the divisor, so
  // the partial remainder starts there and each step brings down one low
  // dividend bit. The bits word holds the dividend bits not yet used at its
  // top and the quotient bits found so far at its bottom.
  logic [STEPS-1:0]              step_marker;
  logic [STEPS-1:0][SUM_E_W-1:0] step_divisor;
  logic [STEPS-2:0][SUM_E_W-1:0] step_remainder;
  logic [STEPS-1:0][TIME_W-1:0]  step_bits;

  for (genvar k = 0; k < STEPS; k++) begin : gen_step

    logic                prev_valid;
    logic                prev_marker;
    logic [SUM_E_W-1:0]  prev_divisor;
    logic [SUM_E_W-1:0]  prev_remainder;
    logic [TIME_W-1:0]   prev_bits;
    logic [SUM_E_W+1:0]  partial;
    logic [SUM_E_W+1:0]  difference;
    logic                quotient_bit;
    logic                gclk;
    logic                marker;
    logic [SUM_E_W-1:0]  divisor;
    logic [TIME_W-1:0]   bits;

    if (k == 0) begin : gen_first
      assign prev_valid     = in_valid;
      assign prev_marker    = in_marker;
      assign prev_divisor   = in_sum_e;
      assign prev_remainder = in_sum_et[SUM_ET_W-1:TIME_W];
      assign prev_bits      = in_sum_et[TIME_W-1:0];
    end else begin : gen_next
      assign prev_valid     = step_valid[k-1];
      assign prev_marker    = step_marker[k-1];
      assign prev_divisor   = step_divisor[k-1];
      assign prev_remainder = step_remainder[k-1];
      assign prev_bits      = step_bits[k-1];
    end

    // trial subtract
    assign partial      = {1'b0, prev_remainder, prev_bits[TIME_W-1]};
    assign difference   = partial - {2'b00, prev_divisor};
    assign quotient_bit = ~difference[SUM_E_W+1];

    tcc_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (prev_valid),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        marker  <= 1'b0;
        divisor <= '0;
        bits    <= '0;
      end else begin
        marker  <= prev_marker;
        divisor <= prev_divisor;
        bits    <= {prev_bits[TIME_W-2:0], quotient_bit};
      end
    end

    assign step_marker[k]  = marker;
    assign step_divisor[k] = divisor;
    assign step_bits[k]    = bits;

    // the last step leaves no remainder
    if (k < STEPS - 1) begin : gen_remainder
      logic [SUM_E_W-1:0] remainder;

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          remainder <= '0;
        end else if (quotient_bit) begin
          remainder <= difference[SUM_E_W-1:0];
        end else begin
          remainder <= partial[SUM_E_W-1:0];
        end
      end

      assign step_remainder[k] = remainder;
    end

  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  // A zero divisor passes every trial subtract, so its all-ones quotient is
  // replaced by 0 here.
  logic result_gclk;

  tcc_clock_gate u_result_gate (
    .clk       (core_clk),
    .enable    (step_valid[STEPS-1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (result_gclk)
  );

  always_ff @(posedge result_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_marker <= 1'b0;
      out_sum_e  <= '0;
      out_time   <= '0;
    end else begin
      out_marker <= step_marker[STEPS-1];
      out_sum_e  <= step_divisor[STEPS-1];
      if (step_divisor[STEPS-1] == '0) begin
        out_time <= '0;
      end else begin
        out_time <= step_bits[STEPS-1];
      end
    end
  end

endmodule
