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
  output logic lemma_state,
  output logic lemma_tokens,
  output logic lemma_seen,
  output logic lemma_chain,
  output logic lemma_cells,
  output logic lemma_stages,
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
  logic [3:0] cycle = 4'd0;
  logic       rst;
  logic       armed;

  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
  end

  assign rst = cycle < 4'(RESET_CYCLES) || stimulus.rst;
  assign armed = cycle >= 4'(RESET_CYCLES);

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

  // Internal equalities that make the comparison inductive, proved with it. A stage holds equal data while its
  // valid is set, a token once it has been loaded since reset, and a transpose cell or column pair once it has been
  // written in a valid cycle.
  localparam int READ_START  = dnr_pkg::TEMPORAL_START - 1;
  localparam int STAGE_START = dnr_pkg::TEMPORAL_START + dnr_pkg::TEMPORAL_TAP_C - 1;
  localparam int STAGE_A     = dnr_pkg::TEMPORAL_TAP_A;
  localparam int STAGE_B     = dnr_pkg::TEMPORAL_TAP_B;
  localparam int STAGE_C     = dnr_pkg::TEMPORAL_TAP_C;
  localparam int STAGE_D     = dnr_pkg::TEMPORAL_TAP_D;
  localparam int DELAY       = dnr_pkg::INVERSE_TOKEN_DELAY;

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

  // loads since reset
  logic            read_seen;
  logic            stage_seen;
  logic [3:0][3:0] cell_written;
  logic [3:0]      pair_written;
  logic            count_started;
  logic            token_loaded;
  logic            weight_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_seen <= 1'b0;
      stage_seen <= 1'b0;
      cell_written <= '0;
      pair_written <= '0;
      count_started <= 1'b0;
      token_loaded <= 1'b0;
      weight_loaded <= 1'b0;
    end else begin
      read_seen <= read_seen || u_release_2_0.read_begin;
      stage_seen <= stage_seen || u_release_2_0.stage_begin;
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          if (u_release_2_0.cell_enable[row][column]) begin
            cell_written[row][column] <= u_release_2_0.chain[1].valid;
          end
        end
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (u_release_2_0.pair_enable[pair]) begin
          pair_written[pair] <= u_release_2_0.chain[STAGE_D].valid;
        end
      end
      if (u_release_2_0.chain[STAGE_D].valid && u_release_2_0.chain[STAGE_D].index == 5'd0) begin
        count_started <= 1'b1;
      end
      if (u_release_2_0.chain[STAGE_C].valid && u_release_2_0.chain[STAGE_C].index == 5'd31) begin
        token_loaded <= stage_seen;
      end
      if (u_release_2_0.weight_delay[0]) begin
        weight_loaded <= token_loaded && count_started;
      end
    end
  end

  logic [1:0] pending_differs;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      pending_differs[entry] = u_release_2_0.pending_valid[entry]
                            && {u_release_2_0.pending_token[entry], u_release_2_0.pending_time[entry]}
                               != {u_release_2_1.pending_token[entry], u_release_2_1.pending_time[entry]};
    end
  end

  assign lemma_tokens = !armed
                     || pending_differs == 2'b00
                        && (!u_release_2_0.read_active
                            || {u_release_2_0.read_cube, u_release_2_0.read_bypass}
                               == {u_release_2_1.read_cube, u_release_2_1.read_bypass})
                        && (!read_seen
                            || {u_release_2_0.threshold_noise, u_release_2_0.threshold_weights}
                               == {u_release_2_1.threshold_noise, u_release_2_1.threshold_weights})
                        && (!stage_seen
                            || {u_release_2_0.current_token, u_release_2_0.threshold_high[0],
                                u_release_2_0.threshold_high[1], u_release_2_0.threshold_high[2],
                                u_release_2_0.threshold_high[3], u_release_2_0.threshold_low[0],
                                u_release_2_0.threshold_low[1], u_release_2_0.threshold_low[2],
                                u_release_2_0.threshold_low[3]}
                               == {u_release_2_1.current_token, u_release_2_1.threshold_high[0],
                                   u_release_2_1.threshold_high[1], u_release_2_1.threshold_high[2],
                                   u_release_2_1.threshold_high[3], u_release_2_1.threshold_low[0],
                                   u_release_2_1.threshold_low[1], u_release_2_1.threshold_low[2],
                                   u_release_2_1.threshold_low[3]})
                        && (!token_loaded || u_release_2_0.tblk_token == u_release_2_1.tblk_token)
                        && (!weight_loaded || u_release_2_0.tblk_weight == u_release_2_1.tblk_weight);

  // what runs implies the loads behind it
  logic head_past_read;
  logic chain_busy;

  assign head_past_read = u_release_2_0.pending_valid[u_release_2_0.head_pointer]
                       && u_release_2_0.pending_time[u_release_2_0.head_pointer] > 6'(READ_START);
  assign chain_busy = u_release_2_0.read_active || state_r20.chain_valid != '0;

  assign lemma_seen = !armed
                   || (!(head_past_read || chain_busy) || read_seen)
                      && (!(state_r20.chain_valid[STAGE_D:STAGE_C] != '0 || u_release_2_0.weight_delay != '0)
                          || stage_seen)
                      && (!u_release_2_0.weight_delay[DELAY:1] || weight_loaded && token_loaded)
                      && (!u_release_2_0.tcol_valid || pair_written == 4'b1111);

  // A stage holds the index that the stage ahead of it held one cycle earlier.
  logic [STAGE_D:1] chain_broken;
  logic [STAGE_D:1] chain_differs;

  always_comb begin
    chain_broken[1] = u_release_2_0.read_active && u_release_2_0.read_index != 5'd0
                   && !(u_release_2_0.chain[1].valid && u_release_2_0.chain[1].index == u_release_2_0.read_index - 5'd1);
    for (int stage = 2; stage <= STAGE_D; stage++) begin
      chain_broken[stage] = u_release_2_0.chain[stage-1].valid && u_release_2_0.chain[stage-1].index != 5'd0
                         && !(u_release_2_0.chain[stage].valid
                              && u_release_2_0.chain[stage].index == u_release_2_0.chain[stage-1].index - 5'd1);
    end
    for (int stage = 1; stage <= STAGE_D; stage++) begin
      chain_differs[stage] = u_release_2_0.chain[stage].valid && u_release_2_0.chain[stage] != u_release_2_1.chain[stage];
    end
  end

  assign lemma_chain = !armed || chain_broken == '0 && chain_differs == '0;

  // transpose cells, and the cells that stage A reads
  logic [3:0][3:0] cell_differs;
  logic [3:0][7:0] unwritten_read;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        cell_differs[row][column] = cell_written[row][column]
                                 && u_release_2_0.cell_q[row][column] != u_release_2_1.cell_q[row][column];
      end
    end
    for (int frame = 0; frame < 4; frame++) begin
      for (int pair = 0; pair < 4; pair++) begin
        unwritten_read[frame][pair] = u_release_2_0.pair_select_a[frame][pair] && !cell_written[pair][frame];
        unwritten_read[frame][4+pair] = u_release_2_0.pair_select_a[frame][4+pair] && !cell_written[frame][pair];
      end
    end
  end

  assign lemma_cells = !armed || cell_differs == '0
                    && (!u_release_2_0.chain[STAGE_A].valid
                        || unwritten_read == '0 && u_release_2_0.pair_select_a == u_release_2_1.pair_select_a);

  // stage registers while the stage behind them is valid
  assign lemma_stages = !armed
                     || (!u_release_2_0.chain[STAGE_B].valid
                         || {u_release_2_0.w0_a[0], u_release_2_0.w0_a[1], u_release_2_0.w2_a[0], u_release_2_0.w2_a[1],
                             u_release_2_0.o0_a[0], u_release_2_0.o0_a[1], u_release_2_0.o1_a[0], u_release_2_0.o1_a[1]}
                            == {u_release_2_1.w0_a[0], u_release_2_1.w0_a[1], u_release_2_1.w2_a[0],
                                u_release_2_1.w2_a[1], u_release_2_1.o0_a[0], u_release_2_1.o0_a[1],
                                u_release_2_1.o1_a[0], u_release_2_1.o1_a[1]})
                        && (!u_release_2_0.chain[STAGE_C].valid
                            || {u_release_2_0.w_b[0][0], u_release_2_0.w_b[0][1], u_release_2_0.w_b[0][2],
                                u_release_2_0.w_b[0][3], u_release_2_0.w_b[1][0], u_release_2_0.w_b[1][1],
                                u_release_2_0.w_b[1][2], u_release_2_0.w_b[1][3], u_release_2_0.class_zero_c,
                                u_release_2_0.class_two_c}
                               == {u_release_2_1.w_b[0][0], u_release_2_1.w_b[0][1], u_release_2_1.w_b[0][2],
                                   u_release_2_1.w_b[0][3], u_release_2_1.w_b[1][0], u_release_2_1.w_b[1][1],
                                   u_release_2_1.w_b[1][2], u_release_2_1.w_b[1][3], u_release_2_1.class_zero_c,
                                   u_release_2_1.class_two_c})
                        && (!u_release_2_0.chain[STAGE_D].valid
                            || {u_release_2_0.sum_c[0], u_release_2_0.sum_c[1], u_release_2_0.carry_c[0],
                                u_release_2_0.carry_c[1], u_release_2_0.nonzero_c}
                               == {u_release_2_1.sum_c[0], u_release_2_1.sum_c[1], u_release_2_1.carry_c[0],
                                   u_release_2_1.carry_c[1], u_release_2_1.nonzero_c});

  // column pairs and count
  logic [3:0] pair_differs;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_differs[pair] = pair_written[pair] && u_release_2_0.column_pair[pair] != u_release_2_1.column_pair[pair];
    end
  end

  assign lemma_results = !armed || pair_differs == 4'b0000
                      && (!count_started || u_release_2_0.count == u_release_2_1.count)
                      && (!u_release_2_0.weight_delay[0] || count_started && token_loaded);

endmodule
