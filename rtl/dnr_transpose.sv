// ============================================================
// dnr_transpose.sv
// 8x8 transpose register array
// ============================================================

module dnr_transpose (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [2:0]   wr_line,
  input  logic         wr_dir,
  input  logic [127:0] wr_data,

  input  logic [2:0]   rd_line,
  input  logic         rd_dir,
  output logic [127:0] rd_data
);

  // A line is a row of cells when the direction is 0 and a column when it is 1. Data written in one direction
  // is read back in the crossing direction, so a line can be read and rewritten in the same cycle.

  // Every cell has its own clock gate, so each cell is a register of its own. An unpacked array written
  // from 64 gated clocks would be read as a memory by equivalence tools.
  logic [63:0][15:0] cells;

  // ----------------------------------------------------------
  // Cell writes
  // ----------------------------------------------------------

  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_col
      logic cell_clk;
      logic cell_write;

      assign cell_write = wr_en & (wr_dir ? (wr_line == 3'(j)) : (wr_line == 3'(i)));

      dnr_clock_gate u_cell_gate (
        .clk         (clk),
        .enable      (cell_write | rst),
        .test_enable (scan_en),
        .gated_clk   (cell_clk)
      );

      logic [15:0] cell_q;

      always_ff @(posedge cell_clk) begin
        cell_q <= wr_dir ? wr_data[16*i +: 16] : wr_data[16*j +: 16];
      end

      assign cells[8*i + j] = cell_q;
    end
  end

  // ----------------------------------------------------------
  // Line read
  // ----------------------------------------------------------

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rd_data[16*k +: 16] = rd_dir ? cells[8*rd_line + k] : cells[8*k + rd_line];
    end
  end

endmodule
