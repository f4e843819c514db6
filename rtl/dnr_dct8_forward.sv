// ============================================================
// dnr_dct8_forward.sv
// Forward 8-point integer DCT datapath
// ============================================================

module dnr_dct8_forward #(
  parameter int IN_BITS  = 16,
  parameter int SHIFT    = 9,
  parameter int TAG_BITS = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic                     in_bypass,
  input  logic [TAG_BITS-1:0]      in_tag,
  input  logic [7:0][IN_BITS-1:0]  in_lane,

  output logic                     busy,
  output logic                     out_valid,
  output logic                     out_bypass,
  output logic [TAG_BITS-1:0]      out_tag,
  output logic [7:0][15:0]         out_lane
);

  // ----------------------------------------------------------
  // Sizes and constants
  // ----------------------------------------------------------

  localparam int HALF_BITS = IN_BITS + 1;
  localparam int SUM_BITS  = IN_BITS + 9;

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
  logic                valid2_q;
  logic                bypass1_q;
  logic                bypass2_q;
  logic [TAG_BITS-1:0] tag1_q;
  logic [TAG_BITS-1:0] tag2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q  <= 1'b0;
      valid2_q  <= 1'b0;
      bypass1_q <= 1'b0;
      bypass2_q <= 1'b0;
    end else begin
      valid1_q <= in_valid;
      valid2_q <= valid1_q;
      if (in_valid) begin
        bypass1_q <= in_bypass;
      end
      if (valid1_q) begin
        bypass2_q <= bypass1_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag1_q <= in_tag;
    end
    if (valid1_q) begin
      tag2_q <= tag1_q;
    end
  end

  // ----------------------------------------------------------
  // Stage clock gates
  // ----------------------------------------------------------

  logic stage1_clk;
  logic stage2_clk;

  dnr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  dnr_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1_q | rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // ----------------------------------------------------------
  // Stage 1: even and odd halves
  // ----------------------------------------------------------

  logic signed [IN_BITS-1:0]   lane      [8];
  logic signed [HALF_BITS-1:0] stage1_d  [8];
  logic signed [HALF_BITS-1:0] stage1_q  [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane[k] = in_lane[k];
    end
    for (int k = 0; k < 4; k++) begin
      stage1_d[k]     = lane[k] + lane[7 - k];
      stage1_d[k + 4] = lane[k] - lane[7 - k];
    end
    if (in_bypass) begin
      for (int k = 0; k < 8; k++) begin
        stage1_d[k] = HALF_BITS'(lane[k]);
      end
    end
  end

  always_ff @(posedge stage1_clk) begin
    for (int k = 0; k < 8; k++) begin
      stage1_q[k] <= stage1_d[k];
    end
  end

  // ----------------------------------------------------------
  // Stage 2: products and pair sums
  // ----------------------------------------------------------

  logic signed [SUM_BITS-1:0]  even          [4];
  logic signed [SUM_BITS-1:0]  odd           [4];
  logic signed [SUM_BITS-1:0]  even_diff     [2];
  logic signed [SUM_BITS-1:0]  stage2_d      [8];
  logic signed [SUM_BITS-1:0]  stage2_tail_d [4];
  logic signed [SUM_BITS-1:0]  stage2_q      [8];
  logic signed [SUM_BITS-1:0]  stage2_tail_q [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      even[k] = SUM_BITS'(stage1_q[k]);
      odd[k]  = SUM_BITS'(stage1_q[k + 4]);
    end
    even_diff[0] = even[0] - even[3];
    even_diff[1] = even[1] - even[2];

    stage2_d[0] = C64 * (even[0] + even[1] + even[2] + even[3]);
    stage2_d[4] = C64 * (even[0] - even[1] - even[2] + even[3]);
    stage2_d[2] = C83 * even_diff[0] + C36 * even_diff[1];
    stage2_d[6] = C36 * even_diff[0] - C83 * even_diff[1];

    stage2_d[1]      = C89 * odd[0] + C75 * odd[1];
    stage2_tail_d[0] = C50 * odd[2] + C18 * odd[3];
    stage2_d[3]      = C75 * odd[0] - C18 * odd[1];
    stage2_tail_d[1] = -(C89 * odd[2]) - C50 * odd[3];
    stage2_d[5]      = C50 * odd[0] - C89 * odd[1];
    stage2_tail_d[2] = C18 * odd[2] + C75 * odd[3];
    stage2_d[7]      = C18 * odd[0] - C50 * odd[1];
    stage2_tail_d[3] = C75 * odd[2] - C89 * odd[3];

    if (bypass1_q) begin
      for (int k = 0; k < 8; k++) begin
        stage2_d[k] = SUM_BITS'(stage1_q[k]);
      end
    end
  end

  always_ff @(posedge stage2_clk) begin
    for (int k = 0; k < 8; k++) begin
      stage2_q[k] <= stage2_d[k];
    end
    for (int k = 0; k < 4; k++) begin
      stage2_tail_q[k] <= stage2_tail_d[k];
    end
  end

  // ----------------------------------------------------------
  // Stage 3: round and shift
  // ----------------------------------------------------------

  // No clipping is built. The row pass gives at most 32736 in lane 0 and at most 16368 in magnitude in the other
  // lanes, and with such columns the column pass stays within 16 bits too. Full-scale 16-bit columns would
  // overflow lane 4 by one.
  logic signed [SUM_BITS-1:0] rounded [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (k % 2 == 0) begin
        rounded[k] = (stage2_q[k] + ROUND) >>> SHIFT;
      end else begin
        rounded[k] = (stage2_q[k] + stage2_tail_q[k / 2] + ROUND) >>> SHIFT;
      end
      out_lane[k] = bypass2_q ? stage2_q[k][15:0] : rounded[k][15:0];
    end
  end

  assign busy       = valid1_q | valid2_q;
  assign out_valid  = valid2_q;
  assign out_bypass = bypass2_q;
  assign out_tag    = tag2_q;

endmodule
