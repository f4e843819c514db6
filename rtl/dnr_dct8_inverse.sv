// ============================================================
// dnr_dct8_inverse.sv
// Inverse 8-point integer DCT datapath
// ============================================================

module dnr_dct8_inverse #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic                in_bypass,
  input  logic                in_row,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [7:0][15:0]    in_lane,

  output logic                busy,
  output logic                out_valid,
  output logic                out_row,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [7:0][15:0]    out_lane
);

  // ----------------------------------------------------------
  // Sizes and constants
  // ----------------------------------------------------------

  localparam int SHIFT     = 8;
  localparam int PART_BITS = 24;
  localparam int SUM_BITS  = 25;
  localparam int CUT_BITS  = SUM_BITS - SHIFT;

  localparam logic signed [7:0]          C18   = 8'sd18;
  localparam logic signed [7:0]          C36   = 8'sd36;
  localparam logic signed [7:0]          C50   = 8'sd50;
  localparam logic signed [7:0]          C64   = 8'sd64;
  localparam logic signed [7:0]          C75   = 8'sd75;
  localparam logic signed [7:0]          C83   = 8'sd83;
  localparam logic signed [7:0]          C89   = 8'sd89;
  localparam logic signed [SUM_BITS-1:0] ROUND = SUM_BITS'(1) <<< (SHIFT - 1);

  // ----------------------------------------------------------
  // Control pipeline
  // ----------------------------------------------------------

  logic                valid1_q;
  logic                bypass1_q;
  logic                row1_q;
  logic [TAG_BITS-1:0] tag1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q  <= 1'b0;
      bypass1_q <= 1'b0;
      row1_q    <= 1'b0;
    end else begin
      valid1_q <= in_valid;
      if (in_valid) begin
        bypass1_q <= in_bypass;
        row1_q    <= in_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag1_q <= in_tag;
    end
  end

  // ----------------------------------------------------------
  // Stage clock gate
  // ----------------------------------------------------------

  logic stage1_clk;

  dnr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  // ----------------------------------------------------------
  // Stage 1: products and pair sums
  // ----------------------------------------------------------

  logic signed [PART_BITS-1:0] lane          [8];
  logic signed [PART_BITS-1:0] stage1_d      [8];
  logic signed [PART_BITS-1:0] stage1_tail_d [4];
  logic signed [PART_BITS-1:0] stage1_q      [8];
  logic signed [PART_BITS-1:0] stage1_tail_q [4];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane[k] = PART_BITS'(signed'(in_lane[k]));
    end

    stage1_d[0] = C64 * lane[0] + C64 * lane[4];
    stage1_d[1] = C64 * lane[0] - C64 * lane[4];
    stage1_d[2] = C83 * lane[2] + C36 * lane[6];
    stage1_d[3] = C36 * lane[2] - C83 * lane[6];

    stage1_d[4]      = C89 * lane[1] + C75 * lane[3];
    stage1_tail_d[0] = C50 * lane[5] + C18 * lane[7];
    stage1_d[5]      = C75 * lane[1] - C18 * lane[3];
    stage1_tail_d[1] = -(C89 * lane[5]) - C50 * lane[7];
    stage1_d[6]      = C50 * lane[1] - C89 * lane[3];
    stage1_tail_d[2] = C18 * lane[5] + C75 * lane[7];
    stage1_d[7]      = C18 * lane[1] - C50 * lane[3];
    stage1_tail_d[3] = C75 * lane[5] - C89 * lane[7];

    if (in_bypass) begin
      for (int k = 0; k < 8; k++) begin
        stage1_d[k] = lane[k];
      end
    end
  end

  always_ff @(posedge stage1_clk) begin
    for (int k = 0; k < 8; k++) begin
      stage1_q[k] <= stage1_d[k];
    end
    for (int k = 0; k < 4; k++) begin
      stage1_tail_q[k] <= stage1_tail_d[k];
    end
  end

  // ----------------------------------------------------------
  // Stage 2: butterfly, round and clip
  // ----------------------------------------------------------

  logic signed [SUM_BITS-1:0] even_even [2];
  logic signed [SUM_BITS-1:0] even_odd  [2];
  logic signed [SUM_BITS-1:0] odd_head  [4];
  logic signed [SUM_BITS-1:0] odd_tail  [4];
  logic signed [SUM_BITS-1:0] sum       [8];
  logic signed [CUT_BITS-1:0] shifted   [8];
  logic signed [15:0]         clipped   [8];

  always_comb begin
    even_even[0] = SUM_BITS'(stage1_q[0]);
    even_even[1] = SUM_BITS'(stage1_q[1]);
    even_odd[0]  = SUM_BITS'(stage1_q[2]);
    even_odd[1]  = SUM_BITS'(stage1_q[3]);
    for (int k = 0; k < 4; k++) begin
      odd_head[k] = SUM_BITS'(stage1_q[k + 4]);
      odd_tail[k] = SUM_BITS'(stage1_tail_q[k]);
    end

    sum[0] = even_even[0] + even_odd[0] + odd_head[0] + odd_tail[0] + ROUND;
    sum[7] = even_even[0] + even_odd[0] - odd_head[0] - odd_tail[0] + ROUND;
    sum[1] = even_even[1] + even_odd[1] + odd_head[1] + odd_tail[1] + ROUND;
    sum[6] = even_even[1] + even_odd[1] - odd_head[1] - odd_tail[1] + ROUND;
    sum[2] = even_even[1] - even_odd[1] + odd_head[2] + odd_tail[2] + ROUND;
    sum[5] = even_even[1] - even_odd[1] - odd_head[2] - odd_tail[2] + ROUND;
    sum[3] = even_even[0] - even_odd[0] + odd_head[3] + odd_tail[3] + ROUND;
    sum[4] = even_even[0] - even_odd[0] - odd_head[3] - odd_tail[3] + ROUND;

    for (int k = 0; k < 8; k++) begin
      shifted[k] = CUT_BITS'(sum[k] >>> SHIFT);
      if (row1_q) begin
        if (shifted[k] > CUT_BITS'(2047)) begin
          clipped[k] = 16'sd2047;
        end else if (shifted[k] < -CUT_BITS'(2048)) begin
          clipped[k] = -16'sd2048;
        end else begin
          clipped[k] = shifted[k][15:0];
        end
      end else begin
        if (shifted[k] > CUT_BITS'(32767)) begin
          clipped[k] = 16'sd32767;
        end else if (shifted[k] < -CUT_BITS'(32768)) begin
          clipped[k] = -16'sd32768;
        end else begin
          clipped[k] = shifted[k][15:0];
        end
      end
      out_lane[k] = bypass1_q ? stage1_q[k][15:0] : clipped[k];
    end
  end

  assign busy      = valid1_q;
  assign out_valid = valid1_q;
  assign out_row   = row1_q;
  assign out_tag   = tag1_q;

endmodule
