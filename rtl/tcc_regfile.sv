// ============================================================================
// tcc_regfile.sv : control registers and partition configuration master
// ============================================================================

module tcc_regfile
  import tcc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  // access from the AXI slave
  input  logic                       access_req,
  input  logic                       access_write,
  input  logic [16:2]                access_addr,
  input  logic [31:0]                access_wdata,
  input  logic [3:0]                 access_wstrb,
  output logic                       access_ack,
  output logic [31:0]                access_rdata,
  output logic                       access_error,
  // partition configuration ports
  output logic                       cfg_run,
  output logic [QUADRANTS-1:0]       cfg_req,
  output logic                       cfg_we,
  output logic                       cfg_sel_coef,
  output logic [2:0]                 cfg_lane,
  output logic [8:0]                 cfg_addr,
  output logic [31:0]                cfg_wdata,
  output logic [3:0]                 cfg_wstrb,
  input  logic [QUADRANTS-1:0]       cfg_ack,
  input  logic [QUADRANTS-1:0][31:0] cfg_rdata,
  input  logic [QUADRANTS-1:0]       cfg_busy,
  // status and window
  input  logic [QUADRANTS-1:1]       marker_differ,
  output logic [TIME_W-1:0]          window_low,
  output logic [TIME_W-1:0]          window_high
);

  localparam logic [1:0] CTRL   = 2'd0;
  localparam logic [1:0] STATUS = 2'd1;
  localparam logic [1:0] WINDOW = 2'd2;
  localparam logic [1:0] INFO   = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    PARTITION,
    HOLD
  } state_t;

  state_t state;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic                 select_local;
  logic                 select_gain;
  logic                 select_coef;
  logic [1:0]           local_index;
  logic [2:0]           coef_lane;
  logic [3:0]           gain_channel;
  logic [1:0]           quadrant;
  logic                 run;
  logic [QUADRANTS-1:0] busy;
  logic                 coef_allowed;
  logic                 start;
  logic                 start_partition;
  logic                 start_local;

  assign select_local = access_addr[16:4] == '0;
  assign select_gain  = access_addr[16:8] == 9'h001;
  assign select_coef  = access_addr[16];
  assign local_index  = access_addr[3:2];
  assign coef_lane    = access_addr[13:11];
  assign gain_channel = access_addr[5:2];
  assign quadrant     = select_coef ? access_addr[15:14] : access_addr[7:6];

  // RUN is this register's own copy, so it rejects a COEF access as soon as
  // it is set. BUSY arrives late but stays 1 until every quadrant has seen
  // RUN at 0.
  assign coef_allowed = ~run & (busy == '0);

  assign start           = (state == IDLE) & access_req;
  assign start_partition = start
                         & ((select_gain & (gain_channel < 4'(CHANNELS)))
                         | (select_coef & (coef_lane < 3'(LANES)) & coef_allowed));
  assign start_local     = start & select_local;

  // ==========================================================================
  // Control and status
  // ==========================================================================

  logic                   ctrl_write;
  logic                   status_write;
  logic [QUADRANTS-1:1]   marker_error;
  logic [QUADRANTS-1:1]   marker_clear;

  assign ctrl_write   = start_local & access_write & (local_index == CTRL) & access_wstrb[0];
  assign status_write = start_local & access_write & (local_index == STATUS) & access_wstrb[0];
  assign marker_clear = status_write ? access_wdata[4+QUADRANTS-1:5] : '0;

  // A marker difference in the cycle of a clearing write sets the bit again.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      busy         <= '0;
      marker_error <= '0;
    end else begin
      if (ctrl_write) begin
        run <= access_wdata[0];
      end
      busy         <= cfg_busy;
      marker_error <= (marker_error & ~marker_clear) | marker_differ;
    end
  end

  assign cfg_run = run;

  // ==========================================================================
  // Window
  // ==========================================================================

  logic window_write;
  logic window_gclk;

  assign window_write = start_local & access_write & (local_index == WINDOW) & (access_wstrb != '0);

  tcc_clock_gate u_window_gate (
    .clk       (core_clk),
    .enable    (window_write),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (window_gclk)
  );

  always_ff @(posedge window_gclk or negedge rst_n) begin
    if (!rst_n) begin
      window_low  <= '0;
      window_high <= '1;
    end else begin
      if (access_wstrb[0]) begin
        window_low[7:0] <= access_wdata[7:0];
      end
      if (access_wstrb[1]) begin
        window_low[9:8] <= access_wdata[9:8];
      end
      if (access_wstrb[2]) begin
        window_high[7:0] <= access_wdata[23:16];
      end
      if (access_wstrb[3]) begin
        window_high[9:8] <= access_wdata[25:24];
      end
    end
  end

  // ==========================================================================
  // Local read data
  // ==========================================================================

  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    case (local_index)
      CTRL: begin
        local_rdata[0] = run;
      end
      STATUS: begin
        local_rdata[0]                 = busy != '0;
        local_rdata[4+QUADRANTS-1:5]   = marker_error;
      end
      WINDOW: begin
        local_rdata[9:0]   = window_low;
        local_rdata[25:16] = window_high;
      end
      INFO: begin
        local_rdata[3:0]  = 4'(LANES);
        local_rdata[7:4]  = 4'(QUADRANTS);
        local_rdata[15:8] = 8'(LATENCY);
      end
    endcase
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // The request falls while a partition access runs only when the AXI
  // domain is reset. The access is then finished without an acknowledge, and
  // a request that rises meanwhile waits for IDLE, because its payload has
  // replaced that of the abandoned access.
  logic [QUADRANTS-1:0] target;
  logic                 aborted;
  logic                 target_ack;
  logic [31:0]          target_rdata;

  assign target_ack = (cfg_ack & target) != '0;

  always_comb begin
    target_rdata = '0;
    for (int q = 0; q < QUADRANTS; q++) begin
      if (target[q]) begin
        target_rdata = cfg_rdata[q];
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      target       <= '0;
      aborted      <= 1'b0;
      access_ack   <= 1'b0;
      access_rdata <= '0;
      access_error <= 1'b0;
      cfg_req      <= '0;
      cfg_we       <= 1'b0;
      cfg_sel_coef <= 1'b0;
      cfg_lane     <= '0;
      cfg_addr     <= '0;
      cfg_wdata    <= '0;
      cfg_wstrb    <= '0;
    end else begin
      cfg_req <= '0;
      case (state)
        IDLE: begin
          if (start_partition) begin
            target                 <= '0;
            target[quadrant]       <= 1'b1;
            cfg_req                <= '0;
            cfg_req[quadrant]      <= 1'b1;
            cfg_we                 <= access_write;
            cfg_sel_coef           <= select_coef;
            cfg_lane               <= coef_lane;
            cfg_addr               <= select_coef ? access_addr[10:2] : 9'(gain_channel);
            cfg_wdata              <= access_wdata;
            cfg_wstrb              <= access_wstrb;
            aborted                <= 1'b0;
            state                  <= PARTITION;
          end else if (start) begin
            access_ack   <= 1'b1;
            access_error <= ~select_local;
            if (select_local & ~access_write) begin
              access_rdata <= local_rdata;
            end
            state <= HOLD;
          end
        end
        PARTITION: begin
          if (!access_req) begin
            aborted <= 1'b1;
          end
          if (target_ack) begin
            if (aborted | ~access_req) begin
              state <= IDLE;
            end else begin
              access_ack <= 1'b1;
              if (!cfg_we) begin
                access_rdata <= target_rdata;
              end
              state <= HOLD;
            end
          end
        end
        default: begin
          if (!access_req) begin
            access_ack   <= 1'b0;
            access_rdata <= '0;
            access_error <= 1'b0;
            state        <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
