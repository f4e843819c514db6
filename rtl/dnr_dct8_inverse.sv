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

  localparam logic signed [7:0]          C64   = 8'sd64;
  localparam logic signed [SUM_BITS-1:0] ROUND = SUM_BITS'(1) <<< (SHIFT - 1);
  localparam logic [PART_BITS-1:0]       ZERO  = '0;

  // The constant products are written out as shifted terms and reduced in carry-save form, so each sum has a
  // single carry-propagate adder. A subtracted term is its complement, with the ones added in the last term.
  function automatic logic [2*PART_BITS-1:0] compress(
    input logic [PART_BITS-1:0] first,
    input logic [PART_BITS-1:0] second,
    input logic [PART_BITS-1:0] third
  );
    logic [PART_BITS-1:0] sum;
    logic [PART_BITS-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    compress = {carry, sum};
  endfunction

  function automatic logic [PART_BITS-1:0] add_terms(input logic [8:0][PART_BITS-1:0] term);
    logic [2*PART_BITS-1:0] level1 [3];
    logic [2*PART_BITS-1:0] level2 [2];
    logic [2*PART_BITS-1:0] level3;
    logic [2*PART_BITS-1:0] level4;
    for (int group = 0; group < 3; group++) begin
      level1[group] = compress(term[3*group], term[3*group+1], term[3*group+2]);
    end
    level2[0] = compress(level1[0][PART_BITS-1:0], level1[0][2*PART_BITS-1:PART_BITS], level1[1][PART_BITS-1:0]);
    level2[1] = compress(level1[1][2*PART_BITS-1:PART_BITS], level1[2][PART_BITS-1:0],
                         level1[2][2*PART_BITS-1:PART_BITS]);
    level3 = compress(level2[0][PART_BITS-1:0], level2[0][2*PART_BITS-1:PART_BITS], level2[1][PART_BITS-1:0]);
    level4 = compress(level3[PART_BITS-1:0], level3[2*PART_BITS-1:PART_BITS], level2[1][2*PART_BITS-1:PART_BITS]);
    add_terms = level4[PART_BITS-1:0] + level4[2*PART_BITS-1:PART_BITS];
  endfunction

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

    // 83 and 36
    stage1_d[2] = add_terms({lane[2] << 6, lane[2] << 4, lane[2] << 1, lane[2],
                             lane[6] << 5, lane[6] << 2,
                             ZERO, ZERO, ZERO});
    stage1_d[3] = add_terms({lane[2] << 5, lane[2] << 2,
                             ~(lane[6] << 6), ~(lane[6] << 4), ~(lane[6] << 1), ~lane[6],
                             PART_BITS'(4), ZERO, ZERO});

    // 89, 75, 50 and 18
    stage1_d[4] = add_terms({lane[1] << 6, lane[1] << 4, lane[1] << 3, lane[1],
                             lane[3] << 6, lane[3] << 3, lane[3] << 1, lane[3],
                             ZERO});
    stage1_d[5] = add_terms({lane[1] << 6, lane[1] << 3, lane[1] << 1, lane[1],
                             ~(lane[3] << 4), ~(lane[3] << 1),
                             PART_BITS'(2), ZERO, ZERO});
    stage1_d[6] = add_terms({lane[1] << 5, lane[1] << 4, lane[1] << 1,
                             ~(lane[3] << 6), ~(lane[3] << 4), ~(lane[3] << 3), ~lane[3],
                             PART_BITS'(4), ZERO});
    stage1_d[7] = add_terms({lane[1] << 4, lane[1] << 1,
                             ~(lane[3] << 5), ~(lane[3] << 4), ~(lane[3] << 1),
                             PART_BITS'(3), ZERO, ZERO, ZERO});

    stage1_tail_d[0] = add_terms({lane[5] << 5, lane[5] << 4, lane[5] << 1,
                                  lane[7] << 4, lane[7] << 1,
                                  ZERO, ZERO, ZERO, ZERO});
    stage1_tail_d[1] = add_terms({~(lane[5] << 6), ~(lane[5] << 4), ~(lane[5] << 3), ~lane[5],
                                  ~(lane[7] << 5), ~(lane[7] << 4), ~(lane[7] << 1),
                                  PART_BITS'(7), ZERO});
    stage1_tail_d[2] = add_terms({lane[5] << 4, lane[5] << 1,
                                  lane[7] << 6, lane[7] << 3, lane[7] << 1, lane[7],
                                  ZERO, ZERO, ZERO});
    stage1_tail_d[3] = add_terms({lane[5] << 6, lane[5] << 3, lane[5] << 1, lane[5],
                                  ~(lane[7] << 6), ~(lane[7] << 4), ~(lane[7] << 3), ~lane[7],
                                  PART_BITS'(4)});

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
  // Stage 2: even and odd halves
  // ----------------------------------------------------------

  logic                        valid2_q;
  logic                        bypass2_q;
  logic                        row2_q;
  logic [TAG_BITS-1:0]         tag2_q;
  logic                        stage2_clk;
  logic signed [PART_BITS-1:0] stage2_d [8];
  logic signed [PART_BITS-1:0] stage2_q [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2_q  <= 1'b0;
      bypass2_q <= 1'b0;
      row2_q    <= 1'b0;
    end else begin
      valid2_q <= valid1_q;
      if (valid1_q) begin
        bypass2_q <= bypass1_q;
        row2_q    <= row1_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid1_q) begin
      tag2_q <= tag1_q;
    end
  end

  dnr_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1_q | rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // The rounding constant rides on the even half. Both halves stay within 24 bits for 16-bit inputs.
  always_comb begin
    stage2_d[0] = stage1_q[0] + stage1_q[2] + PART_BITS'(ROUND);
    stage2_d[1] = stage1_q[1] + stage1_q[3] + PART_BITS'(ROUND);
    stage2_d[2] = stage1_q[1] - stage1_q[3] + PART_BITS'(ROUND);
    stage2_d[3] = stage1_q[0] - stage1_q[2] + PART_BITS'(ROUND);
    for (int k = 0; k < 4; k++) begin
      stage2_d[k + 4] = stage1_q[k + 4] + stage1_tail_q[k];
    end

    if (bypass1_q) begin
      for (int k = 0; k < 8; k++) begin
        stage2_d[k] = stage1_q[k];
      end
    end
  end

  always_ff @(posedge stage2_clk) begin
    for (int k = 0; k < 8; k++) begin
      stage2_q[k] <= stage2_d[k];
    end
  end

  // ----------------------------------------------------------
  // Stage 3: butterfly, shift and clip
  // ----------------------------------------------------------

  logic signed [SUM_BITS-1:0] even_half [4];
  logic signed [SUM_BITS-1:0] odd_half  [4];
  logic signed [SUM_BITS-1:0] sum       [8];
  logic signed [CUT_BITS-1:0] shifted   [8];
  logic signed [15:0]         clipped   [8];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      even_half[k] = SUM_BITS'(stage2_q[k]);
      odd_half[k]  = SUM_BITS'(stage2_q[k + 4]);
      sum[k]       = even_half[k] + odd_half[k];
      sum[7 - k]   = even_half[k] - odd_half[k];
    end

    for (int k = 0; k < 8; k++) begin
      shifted[k] = CUT_BITS'(sum[k] >>> SHIFT);
      if (row2_q) begin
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
      out_lane[k] = bypass2_q ? stage2_q[k][15:0] : clipped[k];
    end
  end

  assign busy      = valid1_q | valid2_q;
  assign out_valid = valid2_q;
  assign out_row   = row2_q;
  assign out_tag   = tag2_q;

  // ----------------------------------------------------------
  // Checks
  // ----------------------------------------------------------

  // A valid is registered twice, in valid1_q (stage 1) and valid2_q (stage 2), so the engine is DEPTH stages deep.
  // dnr_pkg::INVERSE_DEPTH sets the row read and delivery schedule of dnr_idct and the token delay of the temporal
  // stage from this depth, so it must equal it: at elaboration against DEPTH, and in simulation for every valid
  // that enters the engine and every valid that leaves it.
  localparam int DEPTH = 2;

  if (DEPTH != dnr_pkg::INVERSE_DEPTH) begin : g_depth
    $fatal(1, "dnr_pkg::INVERSE_DEPTH is %0d, but the inverse engine has %0d register stages",
           dnr_pkg::INVERSE_DEPTH, DEPTH);
  end

  // Written as implications, so that the unknown valids of a four-state run before the reset take no part. A reset
  // shorter than the look-back clears the pipeline behind a valid sampled before it, so both checks wait until rst
  // has been 0 for the whole window. reset_age counts the cycles since rst, for the checks only.
  logic [3:0] reset_age;
  logic       window_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_age <= '0;
    end else if (reset_age != 4'(dnr_pkg::INVERSE_DEPTH)) begin
      reset_age <= reset_age + 4'd1;
    end
  end

  assign window_clear = !rst && reset_age == 4'(dnr_pkg::INVERSE_DEPTH);

  depth_in : assert property (
    @(posedge clk) disable iff (rst)
    $past(in_valid, dnr_pkg::INVERSE_DEPTH) && window_clear |-> out_valid
  ) else $error("inverse engine: a valid entered dnr_pkg::INVERSE_DEPTH = %0d cycles ago, but out_valid is 0",
                dnr_pkg::INVERSE_DEPTH);

  depth_out : assert property (
    @(posedge clk) disable iff (rst)
    out_valid && window_clear |-> $past(in_valid, dnr_pkg::INVERSE_DEPTH)
  ) else $error("inverse engine: out_valid is 1, but no valid entered dnr_pkg::INVERSE_DEPTH = %0d cycles earlier",
                dnr_pkg::INVERSE_DEPTH);

endmodule
