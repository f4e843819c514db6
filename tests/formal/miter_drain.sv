// ============================================================
// miter_drain.sv
// Drain of release 2.1 against release 2.0
// ============================================================

module dnr_drain_miter (
  input  logic clk,
  output logic agree_memory,
  output logic agree_address,
  output logic agree_control,
  output logic agree_beat,
  output logic lemma_state,
  output logic lemma_first,
  output logic lemma_chain,
  output logic lemma_stages,
  output logic lemma_assembly,
  output logic lemma_spare
);

  localparam int RESET_CYCLES = 1;

  // free inputs, registered so that they change only at the clock edge
  typedef struct packed {
    logic              rst;
    logic [1:0]        tile_done;
    logic [1:0]        slot_first_in_plane;
    logic [1:0]        drain_grant;
    logic [1:0][127:0] drain_read_data;
    logic              tready;
    logic              open;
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

  // The ports are closed whenever the logic is in reset, and the ready is passed on only while they are open.
  logic open;
  logic ready;

  assign open = stimulus.open && !rst;
  assign ready = stimulus.tready && open;

  // ------------------------------------------------------------
  // Both releases
  // ------------------------------------------------------------

  typedef struct packed {
    logic [1:0]      drain_enable;
    logic [1:0]      drain_write;
    logic [1:0][7:0] drain_address;
    logic [1:0]      slot_drained;
    logic            out_valid;
    logic [79:0]     out_data;
    logic            out_user;
    logic            out_last;
    logic            idle;
  } outputs_t;

  outputs_t r20;
  outputs_t r21;

  // the blend grants a bank only to a request of the drain
  logic [1:0] grant;

  assign grant = stimulus.drain_grant & r20.drain_enable;

  dnr_drain_r20 u_release_2_0 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .tile_done           (stimulus.tile_done),
    .slot_first_in_plane (stimulus.slot_first_in_plane),
    .drain_enable        (r20.drain_enable),
    .drain_write         (r20.drain_write),
    .drain_address       (r20.drain_address),
    .drain_grant         (grant),
    .drain_read_data     (stimulus.drain_read_data),
    .slot_drained        (r20.slot_drained),
    .out_valid           (r20.out_valid),
    .out_ready           (ready),
    .out_data            (r20.out_data),
    .out_user            (r20.out_user),
    .out_last            (r20.out_last),
    .idle                (r20.idle)
  );

  dnr_drain u_release_2_1 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .tile_done           (stimulus.tile_done),
    .slot_first_in_plane (stimulus.slot_first_in_plane),
    .drain_enable        (r21.drain_enable),
    .drain_write         (r21.drain_write),
    .drain_address       (r21.drain_address),
    .drain_grant         (grant),
    .drain_read_data     (stimulus.drain_read_data),
    .slot_drained        (r21.slot_drained),
    .out_valid           (r21.out_valid),
    .out_tready          (stimulus.tready),
    .out_open            (open),
    .out_data            (r21.out_data),
    .out_user            (r21.out_user),
    .out_last            (r21.out_last),
    .idle                (r21.idle)
  );

  // ------------------------------------------------------------
  // Compared outputs
  // ------------------------------------------------------------

  // An idle output holds the last beat sent since reset, so the beat is compared once one has been taken.
  logic beat_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_sent <= 1'b0;
    end else if (r20.out_valid && ready) begin
      beat_sent <= 1'b1;
    end
  end

  logic [1:0] address_differs;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      address_differs[bank] = r20.drain_enable[bank] && r20.drain_address[bank] != r21.drain_address[bank];
    end
  end

  assign agree_memory = !armed || {r20.drain_enable, r20.drain_write} == {r21.drain_enable, r21.drain_write};

  // blend memory addresses while each bank is requested
  assign agree_address = !armed || address_differs == 2'b00;

  assign agree_control = !armed || {r20.slot_drained, r20.out_valid, r20.idle}
                                   == {r21.slot_drained, r21.out_valid, r21.idle};

  assign agree_beat = !armed || !(r20.out_valid || beat_sent)
                   || {r20.out_data, r20.out_user, r20.out_last} == {r21.out_data, r21.out_user, r21.out_last};

  // ------------------------------------------------------------
  // Lemmas
  // ------------------------------------------------------------

  // Internal equalities that make the comparison inductive, proved with it. A division stage holds equal data
  // while its valid is set, and the tile flag is equal once a tile has started since reset.
  localparam int STAGES = dnr_pkg::DRAIN_STAGES;

  typedef struct packed {
    logic [1:0]        pending;
    logic              next_slot;
    logic              active;
    logic              active_slot;
    logic [1:0][7:0]   read_beat;
    logic [1:0]        clear_due;
    logic [1:0]        in_flight;
    logic [1:0]        hold_valid;
    logic [1:0][127:0] hold;
    logic              feed_active;
    logic [1:0]        feed_phase;
    logic [6:0]        feed_beat;
    logic [1:0]        reserved;
    logic [STAGES:1]   stage_valid;
    logic              out_valid;
    logic              spare_valid;
  } state_t;

  state_t state_r20;
  state_t state_r21;

  always_comb begin
    state_r20 = '{u_release_2_0.pending, u_release_2_0.next_slot, u_release_2_0.active, u_release_2_0.active_slot,
                  u_release_2_0.read_beat, u_release_2_0.clear_due, u_release_2_0.in_flight,
                  u_release_2_0.hold_valid, u_release_2_0.hold, u_release_2_0.feed_active,
                  u_release_2_0.feed_phase, u_release_2_0.feed_beat, u_release_2_0.reserved, '0,
                  u_release_2_0.out_valid, u_release_2_0.spare_valid};
    state_r21 = '{u_release_2_1.pending, u_release_2_1.next_slot, u_release_2_1.active, u_release_2_1.active_slot,
                  u_release_2_1.read_beat, u_release_2_1.clear_due, u_release_2_1.in_flight,
                  u_release_2_1.hold_valid, u_release_2_1.hold, u_release_2_1.feed_active,
                  u_release_2_1.feed_phase, u_release_2_1.feed_beat, u_release_2_1.reserved, '0,
                  u_release_2_1.out_valid, u_release_2_1.spare_valid};
    for (int stage = 1; stage <= STAGES; stage++) begin
      state_r20.stage_valid[stage] = u_release_2_0.control[stage].valid;
      state_r21.stage_valid[stage] = u_release_2_1.control[stage].valid;
    end
  end

  assign lemma_state = !armed || state_r20 == state_r21;

  // tile flag
  logic started;
  logic busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else begin
      started <= started || u_release_2_0.start;
    end
  end

  assign busy = u_release_2_0.active || u_release_2_0.in_flight != 2'b00 || u_release_2_0.hold_valid != 2'b00
             || u_release_2_0.feed_active || state_r20.stage_valid != '0;

  assign lemma_first = !armed || !busy || started && u_release_2_0.tile_first == u_release_2_1.tile_first;

  // A stage holds the phase that the stage ahead of it held one cycle earlier, so the phases of a beat follow
  // each other down the chain.
  logic [STAGES:1] chain_broken;

  always_comb begin
    chain_broken[1] = u_release_2_0.feed_active && u_release_2_0.feed_phase != 2'd0
                   && !(u_release_2_0.control[1].valid && u_release_2_0.control[1].phase == u_release_2_0.feed_phase - 2'd1);
    for (int stage = 2; stage <= STAGES; stage++) begin
      chain_broken[stage] = u_release_2_0.control[stage-1].valid && u_release_2_0.control[stage-1].phase != 2'd0
                         && !(u_release_2_0.control[stage].valid
                              && u_release_2_0.control[stage].phase == u_release_2_0.control[stage-1].phase - 2'd1);
    end
  end

  assign lemma_chain = !armed || chain_broken == '0;

  // division stages while valid
  logic [STAGES:1] stage_differs;

  always_comb begin
    for (int stage = 1; stage <= STAGES; stage++) begin
      stage_differs[stage] = u_release_2_0.control[stage] != u_release_2_1.control[stage];
    end
    stage_differs[1] |= {u_release_2_0.field[1], u_release_2_0.field[0]}
                     != {u_release_2_1.field[1], u_release_2_1.field[0]};
    stage_differs[2] |= {u_release_2_0.numerator[1], u_release_2_0.numerator[0], u_release_2_0.weight_sum[1],
                         u_release_2_0.weight_sum[0]}
                     != {u_release_2_1.numerator[1], u_release_2_1.numerator[0], u_release_2_1.weight_sum[1],
                         u_release_2_1.weight_sum[0]};
    stage_differs[3] |= {u_release_2_0.remainder3[1], u_release_2_0.remainder3[0], u_release_2_0.quotient3[1],
                         u_release_2_0.quotient3[0], u_release_2_0.divisor3[1], u_release_2_0.divisor3[0],
                         u_release_2_0.zero3, u_release_2_0.overflow3}
                     != {u_release_2_1.remainder3[1], u_release_2_1.remainder3[0], u_release_2_1.quotient3[1],
                         u_release_2_1.quotient3[0], u_release_2_1.divisor3[1], u_release_2_1.divisor3[0],
                         u_release_2_1.zero3, u_release_2_1.overflow3};
    stage_differs[4] |= {u_release_2_0.remainder4[1], u_release_2_0.remainder4[0], u_release_2_0.quotient4[1],
                         u_release_2_0.quotient4[0], u_release_2_0.divisor4[1], u_release_2_0.divisor4[0],
                         u_release_2_0.zero4, u_release_2_0.overflow4}
                     != {u_release_2_1.remainder4[1], u_release_2_1.remainder4[0], u_release_2_1.quotient4[1],
                         u_release_2_1.quotient4[0], u_release_2_1.divisor4[1], u_release_2_1.divisor4[0],
                         u_release_2_1.zero4, u_release_2_1.overflow4};
    stage_differs[5] |= {u_release_2_0.remainder5[1], u_release_2_0.remainder5[0], u_release_2_0.quotient5[1],
                         u_release_2_0.quotient5[0], u_release_2_0.divisor5[1], u_release_2_0.divisor5[0],
                         u_release_2_0.zero5, u_release_2_0.overflow5}
                     != {u_release_2_1.remainder5[1], u_release_2_1.remainder5[0], u_release_2_1.quotient5[1],
                         u_release_2_1.quotient5[0], u_release_2_1.divisor5[1], u_release_2_1.divisor5[0],
                         u_release_2_1.zero5, u_release_2_1.overflow5};
    stage_differs[6] |= {u_release_2_0.remainder6[1], u_release_2_0.remainder6[0], u_release_2_0.quotient6[1],
                         u_release_2_0.quotient6[0], u_release_2_0.divisor6[1], u_release_2_0.divisor6[0],
                         u_release_2_0.zero6, u_release_2_0.overflow6}
                     != {u_release_2_1.remainder6[1], u_release_2_1.remainder6[0], u_release_2_1.quotient6[1],
                         u_release_2_1.quotient6[0], u_release_2_1.divisor6[1], u_release_2_1.divisor6[0],
                         u_release_2_1.zero6, u_release_2_1.overflow6};
    stage_differs[7] |= {u_release_2_0.sample7[1], u_release_2_0.sample7[0]}
                     != {u_release_2_1.sample7[1], u_release_2_1.sample7[0]};
  end

  assign lemma_stages = !armed || (stage_differs & state_r20.stage_valid) == '0;

  // the samples of the earlier phases of the beat in the last stage
  logic [2:0] assembly_differs;

  always_comb begin
    for (int phase = 0; phase < 3; phase++) begin
      assembly_differs[phase] = u_release_2_0.control[STAGES].valid
                             && u_release_2_0.control[STAGES].phase > 2'(phase)
                             && u_release_2_0.assembly[phase] != u_release_2_1.assembly[phase];
    end
  end

  assign lemma_assembly = !armed || assembly_differs == 3'b000;

  assign lemma_spare = !armed || !u_release_2_0.spare_valid
                    || {u_release_2_0.spare_data, u_release_2_0.spare_user, u_release_2_0.spare_last}
                       == {u_release_2_1.spare_data, u_release_2_1.spare_user, u_release_2_1.spare_last};

endmodule
