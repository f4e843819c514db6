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
  localparam int TERMS     = 14;

  localparam logic [SUM_BITS-1:0] ROUND = SUM_BITS'(1) << (SHIFT - 1);

  // Row u of C8 over columns 0 to 3. Columns 4 to 7 mirror them, with the sign flipped in odd rows.
  function automatic int coefficient(int u, int n);
    case (u)
      0:       coefficient = 64;
      1:       coefficient = (n == 0) ? 89 : (n == 1) ? 75 : (n == 2) ? 50 : 18;
      2:       coefficient = (n == 0) ? 83 : (n == 1) ? 36 : (n == 2) ? -36 : -83;
      3:       coefficient = (n == 0) ? 75 : (n == 1) ? -18 : (n == 2) ? -89 : -50;
      4:       coefficient = (n == 0 || n == 3) ? 64 : -64;
      5:       coefficient = (n == 0) ? 50 : (n == 1) ? -89 : (n == 2) ? 18 : 75;
      6:       coefficient = (n == 0) ? 36 : (n == 1) ? -83 : (n == 2) ? 83 : -36;
      default: coefficient = (n == 0) ? 18 : (n == 1) ? -50 : (n == 2) ? 75 : -89;
    endcase
  endfunction

  // Parallel-prefix adder. The default adders ripple at about 40 ps a bit, which a 17-bit butterfly or the
  // 16-bit rounding add cannot afford within one stage.
  function automatic logic [31:0] prefix_add(logic [31:0] a, logic [31:0] b, logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] group_propagate;
    int          below;
    generate_bits   = a & b;
    propagate_bits  = a ^ b;
    group_propagate = propagate_bits;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i[level]) begin
          below              = ((i >> level) << level) - 1;
          generate_bits[i]   = generate_bits[i] | (group_propagate[i] & generate_bits[below]);
          group_propagate[i] = group_propagate[i] & group_propagate[below];
        end
      end
    end
    prefix_add = propagate_bits ^ {generate_bits[30:0], carry_in};
  endfunction

  // ----------------------------------------------------------
  // Control pipeline
  // ----------------------------------------------------------

  logic                valid1_q;
  logic                valid2_q;
  logic                valid3_q;
  logic                bypass1_q;
  logic                bypass2_q;
  logic                bypass3_q;
  logic [TAG_BITS-1:0] tag1_q;
  logic [TAG_BITS-1:0] tag2_q;
  logic [TAG_BITS-1:0] tag3_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q  <= 1'b0;
      valid2_q  <= 1'b0;
      valid3_q  <= 1'b0;
      bypass1_q <= 1'b0;
      bypass2_q <= 1'b0;
      bypass3_q <= 1'b0;
    end else begin
      valid1_q <= in_valid;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
      if (in_valid) begin
        bypass1_q <= in_bypass;
      end
      if (valid1_q) begin
        bypass2_q <= bypass1_q;
      end
      if (valid2_q) begin
        bypass3_q <= bypass2_q;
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
    if (valid2_q) begin
      tag3_q <= tag2_q;
    end
  end

  // ----------------------------------------------------------
  // Stage clock gates
  // ----------------------------------------------------------

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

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

  dnr_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2_q | rst),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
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
      stage1_d[k]     = HALF_BITS'(prefix_add(32'(lane[k]), 32'(lane[7 - k]), 1'b0));
      stage1_d[k + 4] = HALF_BITS'(prefix_add(32'(lane[k]), ~32'(lane[7 - k]), 1'b1));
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
  // Stage 2: carry-save sums of products
  // ----------------------------------------------------------

  // Every output is reduced to a sum word and a carry word by full adders alone, with the rounding constant
  // and the ones of the negated terms folded into one constant operand. The low SHIFT bits are discarded
  // by the shift, so only their carry is kept. A carry-propagate adder over the whole width does not fit
  // the stage beside the tree.
  logic [SUM_BITS-1:0] terms [8][TERMS];
  logic [SUM_BITS-1:0] tree  [8][TERMS];
  logic [SUM_BITS-1:0] tree_sum   [8];
  logic [SUM_BITS-1:0] tree_carry [8];
  logic [SHIFT:0]      low_total  [8];
  logic [15:0]         stage2_sum_d   [8];
  logic [15:0]         stage2_carry_d [8];
  logic [7:0]          stage2_low_d;
  logic [15:0]         stage2_sum_q   [8];
  logic [15:0]         stage2_carry_q [8];
  logic [7:0]          stage2_low_q;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      int                  count;
      int                  weight;
      int                  magnitude;
      logic [SUM_BITS-1:0] source;
      logic [SUM_BITS-1:0] constant;

      // partial products
      count    = 0;
      constant = ROUND;
      for (int t = 0; t < TERMS; t++) begin
        terms[u][t] = '0;
      end
      for (int n = 0; n < 4; n++) begin
        weight    = coefficient(u, n);
        magnitude = (weight < 0) ? -weight : weight;
        source    = SUM_BITS'(stage1_q[4 * (u % 2) + n]);
        for (int b = 0; b < 7; b++) begin
          if (magnitude[b]) begin
            if (weight < 0) begin
              terms[u][count] = (~source) << b;
              constant        = constant + (SUM_BITS'(1) << b);
            end else begin
              terms[u][count] = source << b;
            end
            count = count + 1;
          end
        end
      end
      terms[u][count] = constant;

      // carry-save tree, 14 operands to 2 in six levels
      for (int t = 0; t < TERMS; t++) begin
        tree[u][t] = terms[u][t];
      end
      for (int width = TERMS; width > 2; width = width - width / 3) begin
        for (int group = 0; group < width / 3; group++) begin
          logic [SUM_BITS-1:0] a;
          logic [SUM_BITS-1:0] b;
          logic [SUM_BITS-1:0] c;
          a = tree[u][3 * group];
          b = tree[u][3 * group + 1];
          c = tree[u][3 * group + 2];
          tree[u][2 * group]     = a ^ b ^ c;
          tree[u][2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
        for (int t = 3 * (width / 3); t < width; t++) begin
          tree[u][t - width / 3] = tree[u][t];
        end
      end
      tree_sum[u]   = tree[u][0];
      tree_carry[u] = tree[u][1];

      // carry out of the discarded bits
      low_total[u] = (SHIFT + 1)'(prefix_add(32'(tree_sum[u][SHIFT-1:0]), 32'(tree_carry[u][SHIFT-1:0]), 1'b0));

      if (bypass1_q) begin
        stage2_sum_d[u]   = 16'(stage1_q[u]);
        stage2_carry_d[u] = '0;
        stage2_low_d[u]   = 1'b0;
      end else begin
        stage2_sum_d[u]   = tree_sum[u][SHIFT +: 16];
        stage2_carry_d[u] = tree_carry[u][SHIFT +: 16];
        stage2_low_d[u]   = low_total[u][SHIFT];
      end
    end
  end

  always_ff @(posedge stage2_clk) begin
    for (int k = 0; k < 8; k++) begin
      stage2_sum_q[k]   <= stage2_sum_d[k];
      stage2_carry_q[k] <= stage2_carry_d[k];
    end
    stage2_low_q <= stage2_low_d;
  end

  // ----------------------------------------------------------
  // Stage 3: round and shift
  // ----------------------------------------------------------

  // No clipping is built. The row pass gives at most 32736 in lane 0 and at most 16368 in magnitude in the other
  // lanes, and with such columns the column pass stays within 16 bits too. Full-scale 16-bit columns would
  // overflow lane 4 by one.
  logic [15:0] stage3_d [8];
  logic [15:0] stage3_q [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      stage3_d[k] = 16'(prefix_add(32'(stage2_sum_q[k]), 32'(stage2_carry_q[k]), stage2_low_q[k]));
    end
  end

  always_ff @(posedge stage3_clk) begin
    for (int k = 0; k < 8; k++) begin
      stage3_q[k] <= stage3_d[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      out_lane[k] = stage3_q[k];
    end
  end

  assign busy       = valid1_q | valid2_q | valid3_q;
  assign out_valid  = valid3_q;
  assign out_bypass = bypass3_q;
  assign out_tag    = tag3_q;

  // ----------------------------------------------------------
  // Checks
  // ----------------------------------------------------------

  // A reset shorter than the look-back clears the pipeline behind a valid sampled before it, so the check waits
  // until rst has been 0 for the whole window. reset_age counts the cycles since rst, for the check only.
  logic [3:0] reset_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_age <= '0;
    end else if (reset_age != 4'(dnr_pkg::FWD_DEPTH)) begin
      reset_age <= reset_age + 4'd1;
    end
  end

  depth : assert property (
    @(posedge clk) disable iff (rst)
    $past(in_valid, dnr_pkg::FWD_DEPTH) && !rst && reset_age == 4'(dnr_pkg::FWD_DEPTH) |-> out_valid
  );

endmodule
