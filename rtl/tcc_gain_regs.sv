// ============================================================================
// tcc_gain_regs.sv : channel gain registers with byte clock gates
// ============================================================================

module tcc_gain_regs
  import tcc_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_sync_n,
  input  logic                            scan_en,
  input  logic                            test_mode,
  // write from the configuration port
  input  logic                            write,
  input  logic [3:0]                      channel,
  input  logic [GAIN_W-1:0]               wdata,
  input  logic [1:0]                      wstrb,
  // gains
  output logic [CHANNELS-1:0][GAIN_W-1:0] gain
);

  // 1024 is a gain of 1.0
  localparam logic [GAIN_W-1:0] GAIN_RESET = GAIN_W'(1024);

  for (genvar index = 0; index < CHANNELS; index++) begin : g_channel

    logic                select;
    logic                low_clk;
    logic                high_clk;
    logic [7:0]          gain_low;
    logic [GAIN_W-1:8]   gain_high;

    assign select = write && (channel == 4'(index));

    // one gate per byte strobe
    tcc_clock_gate u_gate_low (
      .clk       (core_clk),
      .enable    (select && wstrb[0]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gclk      (low_clk)
    );

    tcc_clock_gate u_gate_high (
      .clk       (core_clk),
      .enable    (select && wstrb[1]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gclk      (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        gain_low <= GAIN_RESET[7:0];
      end else begin
        gain_low <= wdata[7:0];
      end
    end

    always_ff @(posedge high_clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        gain_high <= GAIN_RESET[GAIN_W-1:8];
      end else begin
        gain_high <= wdata[GAIN_W-1:8];
      end
    end

    assign gain[index] = {gain_high, gain_low};

  end

endmodule
