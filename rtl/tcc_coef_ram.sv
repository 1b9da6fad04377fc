// ============================================================================
// tcc_coef_ram.sv : coefficient memory wrapper, 512 x 32
// ============================================================================

module tcc_coef_ram (
  input  logic        clk,
  input  logic        mem_en,
  input  logic        write_en,
  input  logic        read_en,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] bit_mask,
  output logic [31:0] rdata
);

  // BIST port unused, A_DLY tied high as the datasheet asks
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (mem_en),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
