// ============================================================================
// tcc_quadrant_cfg.sv : configuration port, memory access and read return
// ============================================================================

module tcc_quadrant_cfg
  import tcc_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_sync_n,
  // configuration port
  input  logic                            cfg_run,
  input  logic                            cfg_req,
  input  logic                            cfg_we,
  input  logic                            cfg_sel_coef,
  input  logic [2:0]                      cfg_lane,
  input  logic [8:0]                      cfg_addr,
  input  logic [31:0]                     cfg_wdata,
  input  logic [3:0]                      cfg_wstrb,
  output logic                            cfg_ack,
  output logic [31:0]                     cfg_rdata,
  output logic                            cfg_busy,
  // partition state
  output logic                            run,
  input  logic                            pipeline_active,
  // coefficient access to the lanes
  output logic [LANES-1:0]                coef_req,
  output logic                            coef_write,
  output logic [COEF_ADDR_W-1:0]          coef_addr,
  output logic [31:0]                     coef_wdata,
  output logic [3:0]                      coef_wstrb,
  input  logic [LANES-1:0][31:0]          coef_word,
  // gain access
  output logic                            gain_write,
  output logic [3:0]                      gain_channel,
  output logic [GAIN_W-1:0]               gain_wdata,
  output logic [1:0]                      gain_wstrb,
  input  logic [CHANNELS-1:0][GAIN_W-1:0] gain
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                   access_req;
  logic                   access_write;
  logic                   access_coef;
  logic [2:0]             access_lane;
  logic [COEF_ADDR_W-1:0] access_addr;
  logic [31:0]            access_wdata;
  logic [3:0]             access_wstrb;

  always_ff @(posedge core_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      run          <= 1'b0;
      access_req   <= 1'b0;
      access_write <= 1'b0;
      access_coef  <= 1'b0;
      access_lane  <= '0;
      access_addr  <= '0;
      access_wdata <= '0;
      access_wstrb <= '0;
    end else begin
      run          <= cfg_run;
      access_req   <= cfg_req;
      access_write <= cfg_we;
      access_coef  <= cfg_sel_coef;
      access_lane  <= cfg_lane;
      access_addr  <= cfg_addr;
      access_wdata <= cfg_wdata;
      access_wstrb <= cfg_wstrb;
    end
  end

  // ==========================================================================
  // Requests to the lanes and gain registers
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign coef_req[lane] = access_req && access_coef && (access_lane == 3'(lane));
  end

  assign coef_write   = access_write;
  assign coef_addr    = access_addr;
  assign coef_wdata   = access_wdata;
  assign coef_wstrb   = access_wstrb;

  assign gain_write   = access_req && access_write && !access_coef;
  assign gain_channel = access_addr[3:0];
  assign gain_wdata   = access_wdata[GAIN_W-1:0];
  assign gain_wstrb   = access_wstrb[1:0];

  // ==========================================================================
  // Access held until the acknowledge
  // ==========================================================================

  logic       held_read;
  logic       held_coef;
  logic [2:0] held_lane;
  logic [3:0] held_channel;
  logic [3:1] step;

  always_ff @(posedge core_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      held_read    <= 1'b0;
      held_coef    <= 1'b0;
      held_lane    <= '0;
      held_channel <= '0;
    end else if (access_req) begin
      held_read    <= !access_write;
      held_coef    <= access_coef;
      held_lane    <= access_lane;
      held_channel <= access_addr[3:0];
    end
  end

  // Every access is acknowledged from the fifth edge after its request, so
  // that gains wait as long as a coefficient read through the memory.
  always_ff @(posedge core_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      step <= '0;
    end else begin
      step <= {step[2:1], access_req};
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  logic [31:0] return_word;
  logic [31:0] return_data;
  logic        return_valid;

  always_comb begin
    return_word = '0;
    if (held_coef) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (held_lane == 3'(lane)) begin
          return_word = coef_word[lane];
        end
      end
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        if (held_channel == 4'(index)) begin
          return_word = 32'(gain[index]);
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      return_valid <= 1'b0;
      return_data  <= '0;
    end else begin
      return_valid <= step[3];
      return_data  <= (step[3] && held_read) ? return_word : '0;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge core_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
      cfg_busy  <= 1'b0;
    end else begin
      cfg_ack   <= return_valid;
      cfg_rdata <= return_data;
      cfg_busy  <= run | pipeline_active;
    end
  end

endmodule
