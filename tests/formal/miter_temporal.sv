// ============================================================
// miter_temporal.sv
// Temporal stage of release 2.1 against release 2.0
// ============================================================

module dnr_temporal_miter (
  input  logic clk,
  output logic agree_control,
  output logic agree_cube,
  output logic agree_column,
  output logic agree_block,
  output logic lemma_schedule,
  output logic lemma_order,
  output logic lemma_decode,
  output logic lemma_state,
  output logic lemma_tokens,
  output logic lemma_chain,
  output logic lemma_cells,
  output logic lemma_stage_a,
  output logic lemma_stage_b,
  output logic lemma_stage_c,
  output logic lemma_results
);

  localparam int RESET_CYCLES = 1;

  // free inputs, registered so that they change only at the clock edge
  typedef struct packed {
    logic                rst;
    logic                blk_start;
    dnr_pkg::blk_token_t blk_token;
    logic [127:0]        cube_rd_data;
  } stimulus_t;

  (* anyseq *) stimulus_t stimulus_next;
  stimulus_t              stimulus;

  always_ff @(posedge clk) begin
    stimulus <= stimulus_next;
  end

  // reset first, then at any time
  logic rst;
  logic armed;

  miter_start #(.RESET_CYCLES(RESET_CYCLES)) u_start (
    .clk      (clk),
    .free_rst (stimulus.rst),
    .rst      (rst),
    .armed    (armed)
  );

  // blocks start at least 32 cycles apart, as the sequencer issues them
  logic [4:0] spacing;
  logic       start;

  assign start = stimulus.blk_start && spacing == 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= 5'd0;
    end else if (start) begin
      spacing <= 5'd31;
    end else if (spacing != 5'd0) begin
      spacing <= spacing - 5'd1;
    end
  end

  // ------------------------------------------------------------
  // Both releases
  // ------------------------------------------------------------

  typedef struct packed {
    logic                cube_rd_en;
    logic [5:0]          cube_rd_addr;
    logic                tcol_valid;
    logic [127:0]        tcol_data;
    logic                tblk_valid;
    dnr_pkg::blk_token_t tblk_token;
    logic [7:0]          tblk_weight;
    logic                idle;
  } outputs_t;

  outputs_t r20;
  outputs_t r21;

  dnr_temporal_r20 u_release_2_0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .blk_start    (start),
    .blk_token    (stimulus.blk_token),
    .cube_rd_en   (r20.cube_rd_en),
    .cube_rd_addr (r20.cube_rd_addr),
    .cube_rd_data (stimulus.cube_rd_data),
    .tcol_valid   (r20.tcol_valid),
    .tcol_data    (r20.tcol_data),
    .tblk_valid   (r20.tblk_valid),
    .tblk_token   (r20.tblk_token),
    .tblk_weight  (r20.tblk_weight),
    .idle         (r20.idle)
  );

  dnr_temporal u_release_2_1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .blk_start    (start),
    .blk_token    (stimulus.blk_token),
    .cube_rd_en   (r21.cube_rd_en),
    .cube_rd_addr (r21.cube_rd_addr),
    .cube_rd_data (stimulus.cube_rd_data),
    .tcol_valid   (r21.tcol_valid),
    .tcol_data    (r21.tcol_data),
    .tblk_valid   (r21.tblk_valid),
    .tblk_token   (r21.tblk_token),
    .tblk_weight  (r21.tblk_weight),
    .idle         (r21.idle)
  );

  // ------------------------------------------------------------
  // Compared outputs
  // ------------------------------------------------------------

  assign agree_control = !armed || {r20.cube_rd_en, r20.tcol_valid, r20.tblk_valid, r20.idle}
                                   == {r21.cube_rd_en, r21.tcol_valid, r21.tblk_valid, r21.idle};

  // cube address while the cube is read
  assign agree_cube = !armed || !r20.cube_rd_en || r20.cube_rd_addr == r21.cube_rd_addr;

  assign agree_column = !armed || !r20.tcol_valid || r20.tcol_data == r21.tcol_data;

  assign agree_block = !armed || !r20.tblk_valid
                    || {r20.tblk_token, r20.tblk_weight} == {r21.tblk_token, r21.tblk_weight};

  // ------------------------------------------------------------
  // Lemmas
  // ------------------------------------------------------------

  // Together with the checks the lemmas form an inductive invariant, and every one of them is proved. The schedule,
  // order and decode lemmas describe release 2.0 alone in every state reachable from reset. The others pair the
  // registers of the two releases, each under a condition on release 2.0's control that holds from the cycle after
  // the register is loaded with a value in use up to the last cycle in which that value is read.
  localparam int READ_START  = dnr_pkg::TEMPORAL_START - 1;
  localparam int STAGE_START = dnr_pkg::TEMPORAL_START + dnr_pkg::TEMPORAL_TAP_C - 1;
  localparam int STAGE_A     = dnr_pkg::TEMPORAL_TAP_A;
  localparam int STAGE_B     = dnr_pkg::TEMPORAL_TAP_B;
  localparam int STAGE_C     = dnr_pkg::TEMPORAL_TAP_C;
  localparam int STAGE_D     = dnr_pkg::TEMPORAL_TAP_D;
  localparam int DELAY       = dnr_pkg::INVERSE_TOKEN_DELAY;
  localparam int GAP         = 32;

  // cells written by cube word index, and the pair select of stage A
  function automatic logic [3:0][3:0] word_cells(input logic [4:0] index);
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        word_cells[row][column] = index[2] ? column == int'(index[1:0]) : row == int'(index[1:0]);
      end
    end
  endfunction

  function automatic logic [3:0][7:0] word_select(input logic [4:0] index);
    for (int frame = 0; frame < 4; frame++) begin
      for (int pair = 0; pair < 4; pair++) begin
        word_select[frame][pair] = index[2] && index[1:0] == 2'(pair);
        word_select[frame][4+pair] = !index[2] && index[1:0] == 2'(pair);
      end
    end
  endfunction

  // pending blocks and cube reads
  logic       head;
  logic       head_valid;
  logic [5:0] head_time;
  logic       other_valid;
  logic [5:0] other_time;
  logic       youngest_valid;
  logic [5:0] youngest_time;
  logic       reading;
  logic [4:0] read_index;
  logic       pending_ok;
  logic       read_ok;

  always_comb begin
    head = u_release_2_0.head_pointer;
    head_valid = u_release_2_0.pending_valid[head];
    head_time = u_release_2_0.pending_time[head];
    other_valid = u_release_2_0.pending_valid[!head];
    other_time = u_release_2_0.pending_time[!head];
    youngest_valid = u_release_2_0.pending_valid[!u_release_2_0.write_pointer];
    youngest_time = u_release_2_0.pending_time[!u_release_2_0.write_pointer];
    reading = u_release_2_0.read_active;
    read_index = u_release_2_0.read_index;
  end

  // The head is the oldest block, the entry written last is the youngest, and the spacing counter runs from the
  // youngest block's start.
  assign pending_ok = (!head_valid || head_time >= 6'd1 && int'(head_time) <= STAGE_START)
                   && (!other_valid || head_valid && other_time >= 6'd1 && int'(head_time) >= int'(other_time) + GAP)
                   && (u_release_2_0.write_pointer != head) == (head_valid && !other_valid)
                   && int'(spacing) == (youngest_valid && int'(youngest_time) < GAP ? GAP - int'(youngest_time) : 0);

  // The head is read from time READ_START + 1 on and leaves its entry at STAGE_START. The next block is read at
  // least GAP cycles after the head.
  assign read_ok = (!(head_valid && int'(head_time) > READ_START)
                    || reading && int'(read_index) == int'(head_time) - READ_START - 1)
                && (!(reading && int'(read_index) < STAGE_START - READ_START)
                    || head_valid && int'(head_time) == int'(read_index) + READ_START + 1)
                && (!(reading && int'(read_index) >= STAGE_START - READ_START) || !head_valid
                    || int'(head_time) <= int'(read_index) + READ_START + 1 - GAP);

  assign lemma_schedule = !armed || pending_ok && read_ok;

  // read and chain stages, stage 0 being the read itself
  logic [STAGE_D:0]      stage_valid;
  logic [STAGE_D:0][4:0] stage_index;
  logic [STAGE_D:1]      order_broken;

  always_comb begin
    stage_valid[0] = reading;
    stage_index[0] = read_index;
    for (int stage = 1; stage <= STAGE_D; stage++) begin
      stage_valid[stage] = u_release_2_0.chain[stage].valid;
      stage_index[stage] = u_release_2_0.chain[stage].index;
    end
    for (int stage = 1; stage <= STAGE_D; stage++) begin
      order_broken[stage] = stage_valid[stage-1] && stage_index[stage-1] != 5'd0
                            && !(stage_valid[stage] && stage_index[stage] == stage_index[stage-1] - 5'd1)
                         || stage_valid[stage] && stage_index[stage] != 5'd31
                            && !(stage_valid[stage-1] && stage_index[stage-1] == stage_index[stage] + 5'd1);
    end
  end

  // Each valid stage follows the stage ahead of it by one index, and is followed by the stage behind it, until the
  // first and last words of the block.
  assign lemma_order = !armed || order_broken == '0;

  // The enables decoded a cycle ahead match the stage that uses them. An invalid write to the cells happens only in
  // the cycle after a reset, with every stage empty.
  assign lemma_decode = !armed
                     || (!stage_valid[1] || u_release_2_0.cell_enable == word_cells(stage_index[1]))
                        && (stage_valid[1] || u_release_2_0.cell_enable == '0 || stage_valid[STAGE_D:2] == '0)
                        && (!stage_valid[STAGE_D] || u_release_2_0.pair_enable == 4'b0001 << stage_index[STAGE_D][1:0])
                        && (!stage_valid[STAGE_A] || u_release_2_0.pair_select_a == word_select(stage_index[STAGE_A]));

  // control registers in every cycle
  typedef struct packed {
    logic [1:0]       pending_valid;
    logic             write_pointer;
    logic             head_pointer;
    logic             read_active;
    logic [4:0]       read_index;
    logic [STAGE_D:1] chain_valid;
    logic [DELAY:0]   weight_delay;
    logic [3:0][3:0]  cell_enable;
    logic [3:0]       pair_enable;
  } state_t;

  state_t state_r20;
  state_t state_r21;

  always_comb begin
    state_r20 = '{u_release_2_0.pending_valid, u_release_2_0.write_pointer, u_release_2_0.head_pointer,
                  u_release_2_0.read_active, u_release_2_0.read_index, '0, u_release_2_0.weight_delay,
                  u_release_2_0.cell_enable, u_release_2_0.pair_enable};
    state_r21 = '{u_release_2_1.pending_valid, u_release_2_1.write_pointer, u_release_2_1.head_pointer,
                  u_release_2_1.read_active, u_release_2_1.read_index, '0, u_release_2_1.weight_delay,
                  u_release_2_1.cell_enable, u_release_2_1.pair_enable};
    for (int stage = 1; stage <= STAGE_D; stage++) begin
      state_r20.chain_valid[stage] = u_release_2_0.chain[stage].valid;
      state_r21.chain_valid[stage] = u_release_2_1.chain[stage].valid;
    end
  end

  assign lemma_state = !armed || state_r20 == state_r21;

  // tokens and thresholds
  logic [1:0] pending_differs;
  logic       noise_used;
  logic       current_used;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      pending_differs[entry] = u_release_2_0.pending_valid[entry]
                            && {u_release_2_0.pending_token[entry], u_release_2_0.pending_time[entry]}
                               != {u_release_2_1.pending_token[entry], u_release_2_1.pending_time[entry]};
    end
  end

  // Noise and weights are read when the head's thresholds are taken, current token and thresholds by stage C and
  // by the token load of its last word.
  assign noise_used = head_valid && int'(head_time) > READ_START && int'(head_time) <= STAGE_START;
  assign current_used = stage_valid[STAGE_C] || stage_valid[STAGE_C-1] && stage_index[STAGE_C-1] != 5'd0;

  assign lemma_tokens = !armed
                     || pending_differs == 2'b00
                        && (!reading
                            || {u_release_2_0.read_cube, u_release_2_0.read_bypass}
                               == {u_release_2_1.read_cube, u_release_2_1.read_bypass})
                        && (!noise_used
                            || {u_release_2_0.threshold_noise, u_release_2_0.threshold_weights}
                               == {u_release_2_1.threshold_noise, u_release_2_1.threshold_weights})
                        && (!current_used
                            || {u_release_2_0.current_token, u_release_2_0.threshold_high[0],
                                u_release_2_0.threshold_high[1], u_release_2_0.threshold_high[2],
                                u_release_2_0.threshold_high[3], u_release_2_0.threshold_low[0],
                                u_release_2_0.threshold_low[1], u_release_2_0.threshold_low[2],
                                u_release_2_0.threshold_low[3]}
                               == {u_release_2_1.current_token, u_release_2_1.threshold_high[0],
                                   u_release_2_1.threshold_high[1], u_release_2_1.threshold_high[2],
                                   u_release_2_1.threshold_high[3], u_release_2_1.threshold_low[0],
                                   u_release_2_1.threshold_low[1], u_release_2_1.threshold_low[2],
                                   u_release_2_1.threshold_low[3]});

  // chain stages while valid
  logic [STAGE_D:1] chain_differs;

  always_comb begin
    for (int stage = 1; stage <= STAGE_D; stage++) begin
      chain_differs[stage] = u_release_2_0.chain[stage].valid && u_release_2_0.chain[stage] != u_release_2_1.chain[stage];
    end
  end

  assign lemma_chain = !armed || chain_differs == '0;

  // A transpose cell is in use while a valid stage from 2 on holds a word that was written to it. Stage A reads
  // only such cells.
  logic [3:0][3:0] cell_used;
  logic [3:0][3:0] cell_differs;
  logic [3:0][3:0] cell_selected;

  always_comb begin
    cell_used = '0;
    for (int stage = 2; stage <= STAGE_D; stage++) begin
      cell_used = cell_used | ({16{stage_valid[stage]}} & word_cells(stage_index[stage]));
    end
    cell_selected = '0;
    for (int frame = 0; frame < 4; frame++) begin
      for (int pair = 0; pair < 4; pair++) begin
        cell_selected[pair][frame] = cell_selected[pair][frame] || u_release_2_0.pair_select_a[frame][pair];
        cell_selected[frame][pair] = cell_selected[frame][pair] || u_release_2_0.pair_select_a[frame][4+pair];
      end
    end
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        cell_differs[row][column] = cell_used[row][column]
                                 && u_release_2_0.cell_q[row][column] != u_release_2_1.cell_q[row][column];
      end
    end
  end

  assign lemma_cells = !armed || cell_differs == '0
                    && (!stage_valid[STAGE_A]
                        || (cell_selected & ~cell_used) == '0
                           && u_release_2_0.pair_select_a == u_release_2_1.pair_select_a);

  // stage registers while the stage behind them is valid
  assign lemma_stage_a = !armed || !stage_valid[STAGE_B]
                      || {u_release_2_0.w0_a[0], u_release_2_0.w0_a[1], u_release_2_0.w2_a[0], u_release_2_0.w2_a[1],
                          u_release_2_0.o0_a[0], u_release_2_0.o0_a[1], u_release_2_0.o1_a[0], u_release_2_0.o1_a[1]}
                         == {u_release_2_1.w0_a[0], u_release_2_1.w0_a[1], u_release_2_1.w2_a[0],
                             u_release_2_1.w2_a[1], u_release_2_1.o0_a[0], u_release_2_1.o0_a[1],
                             u_release_2_1.o1_a[0], u_release_2_1.o1_a[1]};

  assign lemma_stage_b = !armed || !stage_valid[STAGE_C]
                      || {u_release_2_0.w_b[0][0], u_release_2_0.w_b[0][1], u_release_2_0.w_b[0][2],
                          u_release_2_0.w_b[0][3], u_release_2_0.w_b[1][0], u_release_2_0.w_b[1][1],
                          u_release_2_0.w_b[1][2], u_release_2_0.w_b[1][3], u_release_2_0.class_zero_c,
                          u_release_2_0.class_two_c}
                         == {u_release_2_1.w_b[0][0], u_release_2_1.w_b[0][1], u_release_2_1.w_b[0][2],
                             u_release_2_1.w_b[0][3], u_release_2_1.w_b[1][0], u_release_2_1.w_b[1][1],
                             u_release_2_1.w_b[1][2], u_release_2_1.w_b[1][3], u_release_2_1.class_zero_c,
                             u_release_2_1.class_two_c};

  assign lemma_stage_c = !armed || !stage_valid[STAGE_D]
                      || {u_release_2_0.sum_c[0], u_release_2_0.sum_c[1], u_release_2_0.carry_c[0],
                          u_release_2_0.carry_c[1], u_release_2_0.nonzero_c}
                         == {u_release_2_1.sum_c[0], u_release_2_1.sum_c[1], u_release_2_1.carry_c[0],
                             u_release_2_1.carry_c[1], u_release_2_1.nonzero_c};

  // Column pair p is in use once stage D has passed it in the current column, and all four while the column is
  // valid. The count is in use from the block's first word at stage D to the weight load, the output token from its
  // load to the block's valid, and the weight from its load to the block's valid.
  logic [3:0] pair_differs;
  logic       count_used;
  logic       token_used;
  logic       weight_used;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_differs[pair] = (u_release_2_0.tcol_valid || stage_valid[STAGE_D] && 2'(pair) < stage_index[STAGE_D][1:0])
                        && u_release_2_0.column_pair[pair] != u_release_2_1.column_pair[pair];
    end
  end

  assign count_used = u_release_2_0.weight_delay[0] || stage_valid[STAGE_D] && stage_index[STAGE_D] != 5'd0;
  assign token_used = u_release_2_0.block_end || u_release_2_0.weight_delay != '0;
  assign weight_used = u_release_2_0.weight_delay[DELAY:1] != '0;

  assign lemma_results = !armed || pair_differs == 4'b0000
                      && (!count_used || u_release_2_0.count == u_release_2_1.count)
                      && (!token_used || u_release_2_0.tblk_token == u_release_2_1.tblk_token)
                      && (!weight_used || u_release_2_0.tblk_weight == u_release_2_1.tblk_weight);

endmodule
