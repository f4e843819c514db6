// ============================================================
// dnr_dct_row.sv
// Forward row engine feeding the transpose array
// ============================================================

module dnr_dct_row (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                blk_start,
  input  dnr_pkg::blk_token_t blk_token,
  input  logic                row_valid,
  input  logic [79:0]         row_data,

  output logic                tr_wr_en,
  output logic [2:0]          tr_wr_line,
  output logic                tr_wr_dir,
  output logic [127:0]        tr_wr_data,
  output logic [1:0]          tr_frame,
  output logic                tr_bypass,
  output logic                tr_cube_sel,

  output logic                idle
);

  localparam int IN_BITS  = dnr_pkg::SAMPLE_BITS + 1;
  localparam int TAG_BITS = 6;

  // ----------------------------------------------------------
  // Row count and block flags
  // ----------------------------------------------------------

  logic [4:0] row_count_q;
  logic [4:0] row_index;
  logic       bypass_q;
  logic       cube_sel_q;
  logic       row_bypass;
  logic       row_cube_sel;

  assign row_index    = blk_start ? 5'd0 : row_count_q;
  assign row_bypass   = blk_start ? blk_token.bypass : bypass_q;
  assign row_cube_sel = blk_start ? blk_token.cube_sel : cube_sel_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_count_q <= 5'd0;
    end else if (row_valid) begin
      row_count_q <= row_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_q   <= 1'b0;
      cube_sel_q <= 1'b0;
    end else if (blk_start) begin
      bypass_q   <= blk_token.bypass;
      cube_sel_q <= blk_token.cube_sel;
    end
  end

  // ----------------------------------------------------------
  // Row datapath
  // ----------------------------------------------------------

  logic [7:0][IN_BITS-1:0] samples;
  logic                    busy;
  logic [TAG_BITS-1:0]     out_tag;
  logic [7:0][15:0]        out_lane;

  always_comb begin
    for (int n = 0; n < dnr_pkg::LANES; n++) begin
      samples[n] = IN_BITS'(row_data[dnr_pkg::SAMPLE_BITS*n +: dnr_pkg::SAMPLE_BITS]);
    end
  end

  dnr_dct8_forward #(
    .IN_BITS  (IN_BITS),
    .SHIFT    (4),
    .TAG_BITS (TAG_BITS)
  ) u_engine (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (row_valid),
    .in_bypass  (row_bypass),
    .in_tag     ({row_cube_sel, row_index}),
    .in_lane    (samples),
    .busy       (busy),
    .out_valid  (tr_wr_en),
    .out_bypass (tr_bypass),
    .out_tag    (out_tag),
    .out_lane   (out_lane)
  );

  // ----------------------------------------------------------
  // Transpose write
  // ----------------------------------------------------------

  assign tr_wr_line  = out_tag[2:0];
  assign tr_frame    = out_tag[4:3];
  assign tr_wr_dir   = out_tag[3];
  assign tr_cube_sel = out_tag[5];
  assign tr_wr_data  = out_lane;

  assign idle = ~busy;

endmodule
