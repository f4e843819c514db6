// ============================================================
// miter_sequencer.sv
// Sequencer of release 2.1 against release 2.0
// ============================================================

module dnr_sequencer_miter (
  input  logic clk,
  output logic agree_control,
  output logic agree_read,
  output logic agree_release,
  output logic agree_fetch,
  output logic agree_token,
  output logic lemma_state,
  output logic lemma_issued,
  output logic lemma_noise,
  output logic lemma_seen
);

  localparam int RESET_CYCLES = 1;

  // free inputs, registered so that they change only at the clock edge
  typedef struct packed {
    logic             rst;
    logic [1:0]       slot_held;
    logic [1:0]       slot_loaded;
    logic [1:0]       slot_first_in_stripe;
    logic [1:0]       slot_last_in_stripe;
    logic [1:0]       slot_first_in_plane;
    logic [1:0]       slot_bypass;
    logic [1:0][31:0] slot_weights;
    logic [9:0]       groups_loaded;
    logic             window_parity;
    logic             blend_ready;
    logic [1:0]       slot_drained;
    logic [7:0]       read_noise;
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

  // ------------------------------------------------------------
  // Both releases
  // ------------------------------------------------------------

  typedef struct packed {
    logic                read;
    logic [7:0]          read_address;
    logic                release_tile;
    logic                release_slot;
    logic                fetch_start;
    logic [1:0]          fetch_grid;
    logic [2:0]          fetch_row;
    logic [2:0]          fetch_group;
    logic [3:0]          fetch_offset;
    logic                fetch_column_end;
    logic                fetch_stripe_end;
    logic                blk_start;
    dnr_pkg::blk_token_t blk_token;
    logic                idle;
  } outputs_t;

  outputs_t r20;
  outputs_t r21;

  dnr_sequencer_r20 u_release_2_0 (
    .clk                  (clk),
    .rst                  (rst),
    .slot_held            (stimulus.slot_held),
    .slot_loaded          (stimulus.slot_loaded),
    .slot_first_in_stripe (stimulus.slot_first_in_stripe),
    .slot_last_in_stripe  (stimulus.slot_last_in_stripe),
    .slot_first_in_plane  (stimulus.slot_first_in_plane),
    .slot_bypass          (stimulus.slot_bypass),
    .slot_weights         (stimulus.slot_weights),
    .groups_loaded        (stimulus.groups_loaded),
    .window_parity        (stimulus.window_parity),
    .blend_ready          (stimulus.blend_ready),
    .slot_drained         (stimulus.slot_drained),
    .read                 (r20.read),
    .read_address         (r20.read_address),
    .read_noise           (stimulus.read_noise),
    .release_tile         (r20.release_tile),
    .release_slot         (r20.release_slot),
    .fetch_start          (r20.fetch_start),
    .fetch_grid           (r20.fetch_grid),
    .fetch_row            (r20.fetch_row),
    .fetch_group          (r20.fetch_group),
    .fetch_offset         (r20.fetch_offset),
    .fetch_column_end     (r20.fetch_column_end),
    .fetch_stripe_end     (r20.fetch_stripe_end),
    .blk_start            (r20.blk_start),
    .blk_token            (r20.blk_token),
    .idle                 (r20.idle)
  );

  dnr_sequencer u_release_2_1 (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .slot_held            (stimulus.slot_held),
    .slot_loaded          (stimulus.slot_loaded),
    .slot_first_in_stripe (stimulus.slot_first_in_stripe),
    .slot_last_in_stripe  (stimulus.slot_last_in_stripe),
    .slot_first_in_plane  (stimulus.slot_first_in_plane),
    .slot_bypass          (stimulus.slot_bypass),
    .slot_weights         (stimulus.slot_weights),
    .groups_loaded        (stimulus.groups_loaded),
    .window_parity        (stimulus.window_parity),
    .blend_ready          (stimulus.blend_ready),
    .slot_drained         (stimulus.slot_drained),
    .read                 (r21.read),
    .read_address         (r21.read_address),
    .read_noise           (stimulus.read_noise),
    .release_tile         (r21.release_tile),
    .release_slot         (r21.release_slot),
    .fetch_start          (r21.fetch_start),
    .fetch_grid           (r21.fetch_grid),
    .fetch_row            (r21.fetch_row),
    .fetch_group          (r21.fetch_group),
    .fetch_offset         (r21.fetch_offset),
    .fetch_column_end     (r21.fetch_column_end),
    .fetch_stripe_end     (r21.fetch_stripe_end),
    .blk_start            (r21.blk_start),
    .blk_token            (r21.blk_token),
    .idle                 (r21.idle)
  );

  // ------------------------------------------------------------
  // Compared outputs
  // ------------------------------------------------------------

  // The fetch fields and the token hold from one issue to the next, and their readers take them at offsets of the
  // block schedule after fetch_start and blk_start, so each group is compared in every cycle once it has been sent.
  logic fetch_sent;
  logic token_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_sent <= 1'b0;
      token_sent <= 1'b0;
    end else begin
      fetch_sent <= fetch_sent || r20.fetch_start;
      token_sent <= token_sent || r20.blk_start;
    end
  end

  assign agree_control = !armed
                      || {r20.read, r20.release_tile, r20.fetch_start, r20.blk_start, r20.idle}
                         == {r21.read, r21.release_tile, r21.fetch_start, r21.blk_start, r21.idle};

  // vector memory address while it is read
  assign agree_read = !armed || !r20.read || r20.read_address == r21.read_address;

  assign agree_release = !armed || !r20.release_tile || r20.release_slot == r21.release_slot;

  assign agree_fetch = !armed || !(fetch_sent || r20.fetch_start)
                    || {r20.fetch_grid, r20.fetch_row, r20.fetch_group, r20.fetch_offset, r20.fetch_column_end,
                        r20.fetch_stripe_end}
                       == {r21.fetch_grid, r21.fetch_row, r21.fetch_group, r21.fetch_offset, r21.fetch_column_end,
                           r21.fetch_stripe_end};

  assign agree_token = !armed || !(token_sent || r20.blk_start) || r20.blk_token == r21.blk_token;

  // ------------------------------------------------------------
  // Lemmas
  // ------------------------------------------------------------

  // Internal equalities that make the comparison inductive, proved with it. The registers loaded at an issue or
  // with the vector read are equal once that load has happened since reset.
  logic issued;
  logic noise_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 1'b0;
      noise_read <= 1'b0;
    end else begin
      issued <= issued || u_release_2_0.issue;
      noise_read <= noise_read || u_release_2_0.read_done;
    end
  end

  typedef struct packed {
    logic       slot;
    logic       tile_open;
    logic       stripe_parity;
    logic [1:0] grid;
    logic [2:0] block_row;
    logic [2:0] block_column;
    logic [6:0] block_index;
    logic [9:0] need_group;
    logic [2:0] need_slot;
    logic [3:0] need_offset;
    logic [1:0] occupied;
    logic [4:0] spacing;
    logic [3:0] lead;
    logic       lead_active;
    logic       cube_count;
    logic       read_done;
  } state_t;

  state_t state_r20;
  state_t state_r21;
  dnr_pkg::blk_token_t token_r20;
  dnr_pkg::blk_token_t token_r21;

  assign state_r20 = '{u_release_2_0.slot, u_release_2_0.tile_open, u_release_2_0.stripe_parity,
                       u_release_2_0.grid, u_release_2_0.block_row, u_release_2_0.block_column,
                       u_release_2_0.block_index, u_release_2_0.need_group, u_release_2_0.need_slot,
                       u_release_2_0.need_offset, u_release_2_0.occupied, u_release_2_0.spacing, u_release_2_0.lead,
                       u_release_2_0.lead_active, u_release_2_0.cube_count, u_release_2_0.read_done};
  assign state_r21 = '{u_release_2_1.slot, u_release_2_1.tile_open, u_release_2_1.stripe_parity,
                       u_release_2_1.grid, u_release_2_1.block_row, u_release_2_1.block_column,
                       u_release_2_1.block_index, u_release_2_1.need_group, u_release_2_1.need_slot,
                       u_release_2_1.need_offset, u_release_2_1.occupied, u_release_2_1.spacing, u_release_2_1.lead,
                       u_release_2_1.lead_active, u_release_2_1.cube_count, u_release_2_1.read_done};

  always_comb begin
    token_r20 = r20.blk_token;
    token_r21 = r21.blk_token;
    token_r20.noise = '0;
    token_r21.noise = '0;
  end

  assign lemma_state = !armed || state_r20 == state_r21;

  assign lemma_issued = !armed || !issued
                     || {r20.read_address, r20.release_slot, r20.fetch_group, r20.fetch_offset, r20.fetch_column_end,
                         r20.fetch_stripe_end, token_r20}
                        == {r21.read_address, r21.release_slot, r21.fetch_group, r21.fetch_offset,
                            r21.fetch_column_end, r21.fetch_stripe_end, token_r21};

  assign lemma_noise = !armed || !noise_read || r20.blk_token.noise == r21.blk_token.noise;

  // what has been sent implies the loads behind it
  assign lemma_seen = !armed
                   || (!(fetch_sent || r20.fetch_start || r20.read || u_release_2_0.read_done
                         || u_release_2_0.lead_active) || issued)
                      && (!(token_sent || r20.blk_start || u_release_2_0.lead_active && u_release_2_0.lead <= 4'd12)
                          || noise_read);

endmodule
