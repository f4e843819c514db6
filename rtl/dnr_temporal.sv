// ============================================================
// dnr_temporal.sv
// Temporal transforms, threshold, count and weight
// ============================================================

module dnr_temporal (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                blk_start,
  input  dnr_pkg::blk_token_t blk_token,
  output logic                cube_rd_en,
  output logic [5:0]          cube_rd_addr,
  input  logic [127:0]        cube_rd_data,
  output logic                tcol_valid,
  output logic [127:0]        tcol_data,
  output logic                tblk_valid,
  output dnr_pkg::blk_token_t tblk_token,
  output logic [7:0]          tblk_weight,
  output logic                idle
);

  // ------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------

  // block cycles from blk_start
  localparam int READ_START  = dnr_pkg::TEMPORAL_START - 1;
  localparam int STAGE_START = dnr_pkg::TEMPORAL_START + dnr_pkg::TEMPORAL_TAP_C - 1;

  // chain taps from the cube read
  localparam int STAGE_A     = dnr_pkg::TEMPORAL_TAP_A;
  localparam int STAGE_B     = dnr_pkg::TEMPORAL_TAP_B;
  localparam int STAGE_C     = dnr_pkg::TEMPORAL_TAP_C;
  localparam int STAGE_D     = dnr_pkg::TEMPORAL_TAP_D;
  localparam int CHAIN_DEPTH = STAGE_D;

  // token to the inverse engine, counted from the last column
  localparam int TOKEN_DELAY = dnr_pkg::INVERSE_TOKEN_DELAY;

  localparam int SUM_BITS    = 25;

  // start window
  if (dnr_pkg::TEMPORAL_START < dnr_pkg::TEMPORAL_START_LOW
      || dnr_pkg::TEMPORAL_START > dnr_pkg::TEMPORAL_START_HIGH) begin : g_start_window
    $fatal(1, "temporal start %0d outside the cube window %0d to %0d", dnr_pkg::TEMPORAL_START,
           dnr_pkg::TEMPORAL_START_LOW, dnr_pkg::TEMPORAL_START_HIGH);
  end

  typedef struct packed {
    logic       valid;
    logic [4:0] index;
    logic       bypass;
  } control_t;

  // The count never passes 256, but the table covers every value of its 9 bits so that no read falls outside it.
  function automatic logic [511:0][7:0] weight_table();
    for (int count = 0; count <= 511; count++) begin
      int quotient;
      quotient = (count == 0) ? 255 : (512 + count) / (2 * count);
      if (quotient > 255) begin
        quotient = 255;
      end
      if (quotient < 1) begin
        quotient = 1;
      end
      weight_table[count] = 8'(quotient);
    end
  endfunction

  localparam logic [511:0][7:0] WEIGHT_TABLE = weight_table();

  function automatic logic signed [15:0] saturate(input logic signed [SUM_BITS-1:0] value);
    if (value > 32767) begin
      saturate = 16'sh7fff;
    end else if (value < -32768) begin
      saturate = -16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Carry-save tree of up to nine terms, so each stage has a single carry-propagate adder.
  function automatic logic [2*SUM_BITS-1:0] compress(
    input logic [SUM_BITS-1:0] first,
    input logic [SUM_BITS-1:0] second,
    input logic [SUM_BITS-1:0] third
  );
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    compress = {carry, sum};
  endfunction

  function automatic logic [2*SUM_BITS-1:0] reduce_terms(input logic [8:0][SUM_BITS-1:0] term);
    logic [2*SUM_BITS-1:0] level1 [3];
    logic [2*SUM_BITS-1:0] level2 [2];
    logic [2*SUM_BITS-1:0] level3;
    logic [2*SUM_BITS-1:0] level4;
    for (int group = 0; group < 3; group++) begin
      level1[group] = compress(term[3*group], term[3*group+1], term[3*group+2]);
    end
    level2[0] = compress(level1[0][SUM_BITS-1:0], level1[0][2*SUM_BITS-1:SUM_BITS], level1[1][SUM_BITS-1:0]);
    level2[1] = compress(level1[1][2*SUM_BITS-1:SUM_BITS], level1[2][SUM_BITS-1:0], level1[2][2*SUM_BITS-1:SUM_BITS]);
    level3 = compress(level2[0][SUM_BITS-1:0], level2[0][2*SUM_BITS-1:SUM_BITS], level2[1][SUM_BITS-1:0]);
    level4 = compress(level3[SUM_BITS-1:0], level3[2*SUM_BITS-1:SUM_BITS], level2[1][2*SUM_BITS-1:SUM_BITS]);
    reduce_terms = level4;
  endfunction

  function automatic logic [SUM_BITS-1:0] add_terms(input logic [8:0][SUM_BITS-1:0] term);
    logic [2*SUM_BITS-1:0] reduced;
    reduced = reduce_terms(term);
    add_terms = reduced[SUM_BITS-1:0] + reduced[2*SUM_BITS-1:SUM_BITS];
  endfunction

  // ------------------------------------------------------------
  // Pending blocks
  // ------------------------------------------------------------

  dnr_pkg::blk_token_t pending_token [2];
  logic [5:0]          pending_time [2];
  logic [1:0]          pending_valid;
  logic                write_pointer;
  logic                head_pointer;
  logic                read_begin;
  logic                stage_begin;
  dnr_pkg::blk_token_t head_token;

  assign head_token = pending_token[head_pointer];
  assign read_begin = pending_valid[head_pointer] && pending_time[head_pointer] == 6'(READ_START);
  assign stage_begin = pending_valid[head_pointer] && pending_time[head_pointer] == 6'(STAGE_START);

  // one gate for each entry, clocked when a block is written to it
  for (genvar entry = 0; entry < 2; entry++) begin : g_pending
    dnr_pkg::blk_token_t token;
    logic                token_load;
    logic                token_clk;

    assign token_load = blk_start && write_pointer == entry[0];

    dnr_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (token_load || rst),
      .test_enable (scan_en),
      .gated_clk   (token_clk)
    );

    always_ff @(posedge token_clk) begin
      if (!rst && token_load) begin
        token <= blk_token;
      end
    end

    assign pending_token[entry] = token;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      write_pointer <= 1'b0;
      head_pointer <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (pending_valid[entry]) begin
          pending_time[entry] <= pending_time[entry] + 6'd1;
        end
      end
      if (stage_begin) begin
        pending_valid[head_pointer] <= 1'b0;
        head_pointer <= !head_pointer;
      end
      if (blk_start) begin
        pending_time[write_pointer] <= 6'd1;
        pending_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
    end
  end

  // ------------------------------------------------------------
  // Cube reads
  // ------------------------------------------------------------

  logic       read_active;
  logic [4:0] read_index;
  logic       read_cube;
  logic       read_bypass;
  logic       read_clk;

  // Also clocks the noise and weight copies below, which load with the read start.
  dnr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_begin || rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_index <= '0;
    end else if (read_begin) begin
      read_active <= 1'b1;
      read_index <= '0;
    end else if (read_active) begin
      read_index <= read_index + 5'd1;
      if (read_index == 5'd31) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_begin) begin
      read_cube <= head_token.cube_sel;
      read_bypass <= head_token.bypass;
    end
  end

  assign cube_rd_en = read_active;
  assign cube_rd_addr = {read_cube, read_index[1:0], read_index[4:2]};

  // ------------------------------------------------------------
  // Control chain
  // ------------------------------------------------------------

  control_t chain [1:CHAIN_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= CHAIN_DEPTH; stage++) begin
        chain[stage].valid <= 1'b0;
      end
    end else begin
      chain[1] <= '{valid: read_active, index: read_index, bypass: read_bypass};
      for (int stage = 2; stage <= CHAIN_DEPTH; stage++) begin
        chain[stage] <= chain[stage-1];
      end
    end
  end

  // ------------------------------------------------------------
  // Block thresholds
  // ------------------------------------------------------------

  // The block's token and thresholds are taken one cycle before its first threshold, because a block issued 32
  // cycles earlier uses the previous set until then. Noise and weights are copied at the read start to keep the
  // token select out of the multipliers.
  dnr_pkg::blk_token_t current_token;
  logic [7:0]          threshold_noise;
  logic [31:0]         threshold_weights;
  logic signed [16:0]  threshold_high [4];
  logic signed [16:0]  threshold_low [4];
  logic                block_clk;

  always_ff @(posedge read_clk) begin
    if (read_begin) begin
      threshold_noise <= head_token.noise;
      threshold_weights <= head_token.weights;
    end
  end

  dnr_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (stage_begin || rst),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (stage_begin) begin
      current_token <= head_token;
      for (int class_index = 0; class_index < 4; class_index++) begin
        logic [15:0] product;
        product = 16'(threshold_weights[8*class_index +: 8]) * 16'(threshold_noise);
        threshold_high[class_index] <= 17'(product >> 2);
        threshold_low[class_index] <= -17'(product >> 2);
      end
    end
  end

  // ------------------------------------------------------------
  // Transpose array
  // ------------------------------------------------------------

  // A column is written along rows of the array and the next one along its columns, so the pair read in each
  // cycle sits in the very cells that take the next word.
  logic [3:0][3:0]       cell_enable;
  logic [31:0]           cell_q [4][4];
  logic [3:0][3:0]       cell_clk;
  logic                  write_odd;

  assign write_odd = chain[1].index[2];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        cell_enable[row][column] <= rst || (read_active && (read_index[2] ? column == int'(read_index[1:0])
                                                                          : row == int'(read_index[1:0])));
      end
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      dnr_clock_gate u_cell_gate (
        .clk         (clk),
        .enable      (cell_enable[row][column]),
        .test_enable (scan_en),
        .gated_clk   (cell_clk[row][column])
      );

      logic [31:0] stored;

      always_ff @(posedge cell_clk[row][column]) begin
        stored <= write_odd ? cube_rd_data[32*row +: 32] : cube_rd_data[32*column +: 32];
      end

      assign cell_q[row][column] = stored;
    end
  end

  // ------------------------------------------------------------
  // Stage A even time rows
  // ------------------------------------------------------------

  // The pair select is decoded one cycle ahead, one copy for each frame, because it drives every cell of the
  // array. Bits 3 to 0 pick a row of cells and bits 7 to 4 a column.
  logic [3:0][7:0]    pair_select_a;
  logic [3:0][31:0]   frame_pair;
  logic signed [15:0] z_value [2][4];
  logic signed [15:0] w0_a [2];
  logic signed [16:0] w2_a [2];
  logic signed [16:0] o0_a [2];
  logic signed [16:0] o1_a [2];
  logic               stage_a_clk;
  logic [1:0][SUM_BITS-1:0] even_sum_a;

  always_ff @(posedge clk) begin
    for (int frame = 0; frame < 4; frame++) begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_select_a[frame][pair] <= chain[STAGE_A-1].index[2] && chain[STAGE_A-1].index[1:0] == 2'(pair);
        pair_select_a[frame][4+pair] <= !chain[STAGE_A-1].index[2] && chain[STAGE_A-1].index[1:0] == 2'(pair);
      end
    end
  end

  always_comb begin
    for (int frame = 0; frame < 4; frame++) begin
      frame_pair[frame] = '0;
      for (int pair = 0; pair < 4; pair++) begin
        frame_pair[frame] = frame_pair[frame] | ({32{pair_select_a[frame][pair]}} & cell_q[pair][frame])
                                              | ({32{pair_select_a[frame][4+pair]}} & cell_q[frame][pair]);
      end
      for (int lane = 0; lane < 2; lane++) begin
        z_value[lane][frame] = frame_pair[frame][16*lane +: 16];
      end
    end
  end

  dnr_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (chain[STAGE_A].valid || rst),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  // The even sum is a signal of its own, so that its range check below can see it.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      even_sum_a[lane] = add_terms({SUM_BITS'(z_value[lane][0]), SUM_BITS'(z_value[lane][1]),
                                    SUM_BITS'(z_value[lane][2]), SUM_BITS'(z_value[lane][3]), SUM_BITS'(2),
                                    SUM_BITS'(0), SUM_BITS'(0), SUM_BITS'(0), SUM_BITS'(0)});
    end
  end

  always_ff @(posedge stage_a_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [SUM_BITS-1:0]        z0;
      logic [SUM_BITS-1:0]        z1;
      logic [SUM_BITS-1:0]        z2;
      logic [SUM_BITS-1:0]        z3;
      logic signed [SUM_BITS-1:0] even_difference;
      z0 = SUM_BITS'(z_value[lane][0]);
      z1 = SUM_BITS'(z_value[lane][1]);
      z2 = SUM_BITS'(z_value[lane][2]);
      z3 = SUM_BITS'(z_value[lane][3]);
      even_difference = add_terms({z0, ~z1, ~z2, z3, SUM_BITS'(2 + 2), SUM_BITS'(0), SUM_BITS'(0), SUM_BITS'(0),
                                   SUM_BITS'(0)});
      // The even sum always fits 16 bits (even_sum_range). The difference can reach 32768 and is saturated in
      // stage B.
      w0_a[lane] <= chain[STAGE_A].bypass ? z_value[lane][0] : 16'($signed(even_sum_a[lane]) >>> 2);
      w2_a[lane] <= 17'(even_difference >>> 2);
      o0_a[lane] <= 17'(z_value[lane][0]) - 17'(z_value[lane][3]);
      o1_a[lane] <= 17'(z_value[lane][1]) - 17'(z_value[lane][2]);
    end
  end

  // ------------------------------------------------------------
  // Stage B odd time rows
  // ------------------------------------------------------------

  logic signed [15:0] w_b [2][4];
  logic               stage_b_clk;
  logic [1:0][SUM_BITS-1:0] odd_first_b;
  logic [1:0][SUM_BITS-1:0] odd_second_b;

  dnr_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (chain[STAGE_B].valid || rst),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  // The odd sums are signals of their own, so that their range check below can see them.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [SUM_BITS-1:0] o0;
      logic [SUM_BITS-1:0] o1;
      o0 = SUM_BITS'(o0_a[lane]);
      o1 = SUM_BITS'(o1_a[lane]);

      // 83*o0 + 36*o1 + 128
      odd_first_b[lane] = add_terms({o0 << 6, o0 << 4, o0 << 1, o0, o1 << 5, o1 << 2, SUM_BITS'(128), SUM_BITS'(0),
                                     SUM_BITS'(0)});

      // 36*o0 - 83*o1 + 128, each negated term taken as its complement plus one
      odd_second_b[lane] = add_terms({o0 << 5, o0 << 2, ~(o1 << 6), ~(o1 << 4), ~(o1 << 1), ~o1,
                                      SUM_BITS'(128 + 4), SUM_BITS'(0), SUM_BITS'(0)});
    end
  end

  always_ff @(posedge stage_b_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      // Both odd sums stay within 119 * 65535 + 128, so they need no saturation after the shift (odd_sum_range).
      w_b[lane][0] <= w0_a[lane];
      w_b[lane][1] <= 16'($signed(odd_first_b[lane]) >>> 8);
      w_b[lane][2] <= saturate(SUM_BITS'(w2_a[lane]));
      w_b[lane][3] <= 16'($signed(odd_second_b[lane]) >>> 8);
    end
  end

  // ------------------------------------------------------------
  // Range checks of the sums without saturation
  // ------------------------------------------------------------

  // The transform inputs z are 16-bit signed, so the even sum z0 + z1 + z2 + z3 + 2 lies within 4 * -32768 + 2 and
  // 4 * 32767 + 2, and its shift by 2 within -32768 and 32767. The odd inputs o0 = z0 - z3 and o1 = z1 - z2 lie
  // within -65535 and 65535, so 83*o0 + 36*o1 + 128 and 36*o0 - 83*o1 + 128 lie within 128 - 119 * 65535 and
  // 128 + 119 * 65535, and their shifts by 8 within -30464 and 30464 (specification, section 2.1).
  localparam logic signed [SUM_BITS-1:0] EVEN_SUM_LOW  = SUM_BITS'(4 * -32768 + 2);
  localparam logic signed [SUM_BITS-1:0] EVEN_SUM_HIGH = SUM_BITS'(4 * 32767 + 2);
  localparam logic signed [SUM_BITS-1:0] ODD_SUM_LOW   = SUM_BITS'(128 - 119 * 65535);
  localparam logic signed [SUM_BITS-1:0] ODD_SUM_HIGH  = SUM_BITS'(128 + 119 * 65535);

  for (genvar lane = 0; lane < 2; lane++) begin : g_range
    even_sum_range : assert property (
      @(posedge clk) disable iff (rst)
      chain[STAGE_A].valid |-> $signed(even_sum_a[lane]) >= EVEN_SUM_LOW && $signed(even_sum_a[lane]) <= EVEN_SUM_HIGH
    ) else $error("temporal lane %0d: even sum %0d outside %0d to %0d", lane, $signed(even_sum_a[lane]),
                  EVEN_SUM_LOW, EVEN_SUM_HIGH);

    odd_sum_range : assert property (
      @(posedge clk) disable iff (rst)
      chain[STAGE_B].valid |-> $signed(odd_first_b[lane]) >= ODD_SUM_LOW && $signed(odd_first_b[lane]) <= ODD_SUM_HIGH
                            && $signed(odd_second_b[lane]) >= ODD_SUM_LOW && $signed(odd_second_b[lane]) <= ODD_SUM_HIGH
    ) else $error("temporal lane %0d: odd sums %0d and %0d outside %0d to %0d", lane, $signed(odd_first_b[lane]),
                  $signed(odd_second_b[lane]), ODD_SUM_LOW, ODD_SUM_HIGH);
  end

  // ------------------------------------------------------------
  // Stage C threshold and inverse
  // ------------------------------------------------------------

  logic [SUM_BITS-1:0] sum_c [2];
  logic [SUM_BITS-1:0] carry_c [2];
  logic [7:0]          nonzero_c;
  logic                stage_c_clk;
  logic [1:0]          class_zero_c;
  logic [1:0]          class_two_c;

  // classes decoded a cycle ahead, 0 or 1 for time row 0 and 2 or 3 for the others
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [3:0] row;
      logic [2:0] column;
      row = {1'b0, chain[STAGE_C-1].index[1:0], 1'(lane)};
      column = chain[STAGE_C-1].index[4:2];
      class_zero_c[lane] <= row == 4'd0 && column == 3'd0;
      class_two_c[lane] <= row + 4'(column) < 4'd4;
    end
  end

  // Both candidate classes are compared and the result is selected, so the class never waits for the threshold.
  function automatic logic beyond(
    input logic signed [15:0] value,
    input logic signed [16:0] high,
    input logic signed [16:0] low
  );
    beyond = 17'(value) >= high || 17'(value) <= low;
  endfunction

  dnr_clock_gate u_stage_c_gate (
    .clk         (clk),
    .enable      (chain[STAGE_C].valid || rst),
    .test_enable (scan_en),
    .gated_clk   (stage_c_clk)
  );

  always_ff @(posedge stage_c_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic signed [15:0]         kept [4];
      logic [SUM_BITS-1:0]        term [4];
      logic [2*SUM_BITS-1:0]      reduced;
      for (int time_row = 0; time_row < 4; time_row++) begin
        logic keep;
        if (time_row == 0) begin
          keep = class_zero_c[lane] ? beyond(w_b[lane][0], threshold_high[0], threshold_low[0])
                                    : beyond(w_b[lane][0], threshold_high[1], threshold_low[1]);
        end else begin
          keep = class_two_c[lane] ? beyond(w_b[lane][time_row], threshold_high[2], threshold_low[2])
                                   : beyond(w_b[lane][time_row], threshold_high[3], threshold_low[3]);
        end
        if (chain[STAGE_C].bypass || keep) begin
          kept[time_row] = w_b[lane][time_row];
        end else begin
          kept[time_row] = '0;
        end
        nonzero_c[4*lane + time_row] <= kept[time_row] != 16'sd0;
        term[time_row] = SUM_BITS'(kept[time_row]);
      end

      // 64*w0 + 83*w1 + 64*w2 + 36*w3 + 64
      reduced = reduce_terms({term[0] << 6, term[2] << 6, term[1] << 6, term[1] << 4, term[1] << 1, term[1],
                              term[3] << 5, term[3] << 2, SUM_BITS'(64)});
      if (chain[STAGE_C].bypass) begin
        sum_c[lane] <= SUM_BITS'(w_b[lane][0]) << 7;
        carry_c[lane] <= '0;
      end else begin
        sum_c[lane] <= reduced[SUM_BITS-1:0];
        carry_c[lane] <= reduced[2*SUM_BITS-1:SUM_BITS];
      end
    end
  end

  // ------------------------------------------------------------
  // Stage D column output
  // ------------------------------------------------------------

  logic [3:0]  pair_enable;
  logic [3:0]  pair_clk;
  logic [31:0] column_pair [4];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_enable[pair] <= rst || (chain[STAGE_C].valid && chain[STAGE_C].index[1:0] == 2'(pair));
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    dnr_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_enable[pair]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[pair])
    );

    logic [31:0] column_values;

    always_ff @(posedge pair_clk[pair]) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic signed [SUM_BITS-1:0] total;
        total = sum_c[lane] + carry_c[lane];
        column_values[16*lane +: 16] <= saturate(total >>> 7);
      end
    end

    assign column_pair[pair] = column_values;
  end

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      tcol_data[32*pair +: 32] = column_pair[pair];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tcol_valid <= 1'b0;
    end else begin
      tcol_valid <= chain[STAGE_D].valid && chain[STAGE_D].index[1:0] == 2'd3;
    end
  end

  // ------------------------------------------------------------
  // Count and weight
  // ------------------------------------------------------------

  logic [3:0]           column_count;
  logic [8:0]           count;
  logic [TOKEN_DELAY:0] weight_delay;
  logic       block_end;

  assign block_end = chain[STAGE_D].valid && chain[STAGE_D].index == 5'd31;

  always_comb begin
    column_count = '0;
    for (int flag = 0; flag < 8; flag++) begin
      column_count = column_count + 4'(nonzero_c[flag]);
    end
  end

  always_ff @(posedge clk) begin
    if (chain[STAGE_D].valid) begin
      count <= (chain[STAGE_D].index == 5'd0 ? 9'd0 : count) + 9'(column_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_delay <= '0;
    end else begin
      weight_delay <= {weight_delay[TOKEN_DELAY-1:0], block_end};
    end
  end

  always_ff @(posedge clk) begin
    if (chain[STAGE_C].valid && chain[STAGE_C].index == 5'd31) begin
      tblk_token <= current_token;
    end
    if (weight_delay[0]) begin
      tblk_weight <= tblk_token.bypass ? 8'd1 : WEIGHT_TABLE[count];
    end
  end

  assign tblk_valid = weight_delay[TOKEN_DELAY];

  // ------------------------------------------------------------
  // Status
  // ------------------------------------------------------------

  logic chain_busy;

  always_comb begin
    chain_busy = 1'b0;
    for (int stage = 1; stage <= CHAIN_DEPTH; stage++) begin
      chain_busy = chain_busy || chain[stage].valid;
    end
  end

  assign idle = pending_valid == 2'b00 && !read_active && !chain_busy && weight_delay == '0;

endmodule
