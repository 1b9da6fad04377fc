// ============================================================================
// tcc_formatter.sv : frame packing and north output register
// ============================================================================

module tcc_formatter
  import tcc_pkg::*;
#(
  localparam int ENTRIES = 4,
  localparam int FRAME_W = 128
) (
  input  logic                            core_clk,
  input  logic                            rst_n,
  // ranked entries
  input  logic                            frame_valid,
  input  logic [ENTRIES-1:0]              entry_valid,
  input  logic [ENTRIES-1:0][CELL_W-1:0]  entry_cell,
  input  logic [ENTRIES-1:0][SUM_E_W-1:0] entry_sum_e,
  input  logic [ENTRIES-1:0][TIME_W-1:0]  entry_time,
  // north edge
  output logic [FRAME_W-1:0]              ser_frame,
  output logic                            ser_valid
);

  localparam int COUNT_W     = 4;
  localparam int FIELD_E_W   = 16;
  localparam int ENTRY_W     = 1 + CELL_W + FIELD_E_W + TIME_W;

  // ==========================================================================
  // Frame assembly
  // ==========================================================================

  // Entry 0 sits in the most significant field, so it is packed last.
  logic [COUNT_W-1:0]              count;
  logic [ENTRIES-1:0][ENTRY_W-1:0] field;
  logic [FRAME_W-1:0]              frame;

  for (genvar k = 0; k < ENTRIES; k++) begin : gen_entry
    logic [FIELD_E_W-1:0] field_sum_e;

    // only five lanes can exceed the 16-bit field
    if (SUM_E_W > FIELD_E_W) begin : gen_saturate
      assign field_sum_e = (entry_sum_e[k][SUM_E_W-1:FIELD_E_W] != '0) ? '1 : entry_sum_e[k][FIELD_E_W-1:0];
    end else begin : gen_extend
      assign field_sum_e = FIELD_E_W'(entry_sum_e[k]);
    end

    assign field[ENTRIES-1-k] = entry_valid[k] ? {1'b1, entry_cell[k], field_sum_e, entry_time[k]} : '0;
  end

  assign frame = {count, field};

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      ser_frame <= '0;
      ser_valid <= 1'b0;
    end else begin
      ser_valid <= frame_valid;
      if (frame_valid) begin
        count     <= count + 1'b1;
        ser_frame <= frame;
      end else begin
        ser_frame <= '0;
      end
    end
  end

endmodule
