// ============================================================================
// tcc_axil_slave.sv : AXI4-Lite slave and request launch
// ============================================================================

module tcc_axil_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  // AXI4-Lite
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  // access to the register file
  output logic        access_req,
  output logic        access_write,
  output logic [16:2] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_READY,
    READ_READY,
    REQUEST,
    RESPONSE
  } state_t;

  state_t state;
  logic   slave_error;

  assign s_axi_bresp = {slave_error, 1'b0};
  assign s_axi_rresp = {slave_error, 1'b0};

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  // The core reset is read as data. Both clocks are synchronous and the
  // synchronizer output changes on a core edge, so this is an ordinary
  // timed path into the AXI domain.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rdata   <= '0;
      slave_error   <= 1'b0;
      access_req    <= 1'b0;
      access_write  <= 1'b0;
      access_addr   <= '0;
      access_wdata  <= '0;
      access_wstrb  <= '0;
    end else begin
      case (state)

        // write before read, new request only after the old acknowledge
        IDLE: begin
          if (core_rst_n & ~access_ack) begin
            if (s_axi_awvalid & s_axi_wvalid) begin
              s_axi_awready <= 1'b1;
              s_axi_wready  <= 1'b1;
              state         <= WRITE_READY;
            end else if (s_axi_arvalid) begin
              s_axi_arready <= 1'b1;
              state         <= READ_READY;
            end
          end
        end

        // READY is high at this edge. A master that is being reset drops
        // VALID at once, while this slave's own reset takes effect two
        // edges later: without both VALIDs no transfer takes place.
        WRITE_READY: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          access_write  <= 1'b1;
          access_addr   <= s_axi_awaddr[16:2];
          access_wdata  <= s_axi_wdata;
          access_wstrb  <= s_axi_wstrb;
          if (!(s_axi_awvalid & s_axi_wvalid)) begin
            state <= IDLE;
          end else if (core_rst_n) begin
            access_req <= 1'b1;
            state      <= REQUEST;
          end else begin
            s_axi_bvalid <= 1'b1;
            slave_error  <= 1'b1;
            state        <= RESPONSE;
          end
        end

        READ_READY: begin
          s_axi_arready <= 1'b0;
          access_write  <= 1'b0;
          access_addr   <= s_axi_araddr[16:2];
          if (!s_axi_arvalid) begin
            state <= IDLE;
          end else if (core_rst_n) begin
            access_req <= 1'b1;
            state      <= REQUEST;
          end else begin
            s_axi_rvalid <= 1'b1;
            slave_error  <= 1'b1;
            state        <= RESPONSE;
          end
        end

        // a core reset drops the request and answers SLVERR
        REQUEST: begin
          if (!core_rst_n) begin
            access_req   <= 1'b0;
            s_axi_bvalid <= access_write;
            s_axi_rvalid <= ~access_write;
            slave_error  <= 1'b1;
            state        <= RESPONSE;
          end else if (access_ack) begin
            access_req   <= 1'b0;
            s_axi_bvalid <= access_write;
            s_axi_rvalid <= ~access_write;
            slave_error  <= access_error;
            if (!access_write) begin
              s_axi_rdata <= access_rdata;
            end
            state <= RESPONSE;
          end
        end

        default: begin
          if ((s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_rdata  <= '0;
            slave_error  <= 1'b0;
            state        <= IDLE;
          end
        end

      endcase
    end
  end

endmodule
