// ============================================================
// miter_fetch.sv
// Fetch unit of release 2.1 against release 2.0
// ============================================================

module dnr_fetch_miter (
  input  logic clk,
  output logic agree_control,
  output logic agree_address,
  output logic agree_row,
  output logic agree_fetched,
  output logic lemma_state,
  output logic lemma_loaded,
  output logic lemma_seen,
  output logic lemma_rows
);

  localparam int RESET_CYCLES = 1;

  // free inputs, registered so that they change only at the clock edge
  typedef struct packed {
    logic             rst;
    logic             start;
    logic [1:0]       grid;
    logic [2:0]       blk_row;
    logic [2:0]       group_slot;
    logic [3:0]       group_offset;
    logic             column_end;
    logic             stripe_end;
    logic [63:0]      record;
    logic [3:0][119:0] read_data;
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
    logic [3:0]      read_enable;
    logic [3:0][7:0] read_address;
    logic            row_valid;
    logic [79:0]     row_data;
    logic            fetched;
    logic            fetched_column_end;
    logic            fetched_stripe_end;
  } outputs_t;

  outputs_t r20;
  outputs_t r21;

  dnr_fetch_r20 u_release_2_0 (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .start              (stimulus.start),
    .grid               (stimulus.grid),
    .blk_row            (stimulus.blk_row),
    .group_slot         (stimulus.group_slot),
    .group_offset       (stimulus.group_offset),
    .column_end         (stimulus.column_end),
    .stripe_end         (stimulus.stripe_end),
    .record             (stimulus.record),
    .read_enable        (r20.read_enable),
    .read_address       (r20.read_address),
    .read_data          (stimulus.read_data),
    .row_valid          (r20.row_valid),
    .row_data           (r20.row_data),
    .fetched            (r20.fetched),
    .fetched_column_end (r20.fetched_column_end),
    .fetched_stripe_end (r20.fetched_stripe_end)
  );

  dnr_fetch u_release_2_1 (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .start              (stimulus.start),
    .grid               (stimulus.grid),
    .blk_row            (stimulus.blk_row),
    .group_slot         (stimulus.group_slot),
    .group_offset       (stimulus.group_offset),
    .column_end         (stimulus.column_end),
    .stripe_end         (stimulus.stripe_end),
    .record             (stimulus.record),
    .read_enable        (r21.read_enable),
    .read_address       (r21.read_address),
    .read_data          (stimulus.read_data),
    .row_valid          (r21.row_valid),
    .row_data           (r21.row_data),
    .fetched            (r21.fetched),
    .fetched_column_end (r21.fetched_column_end),
    .fetched_stripe_end (r21.fetched_stripe_end)
  );

  // ------------------------------------------------------------
  // Compared outputs
  // ------------------------------------------------------------

  logic [3:0] address_differs;

  always_comb begin
    for (int frame = 0; frame < 4; frame++) begin
      address_differs[frame] = r20.read_enable[frame] && r20.read_address[frame] != r21.read_address[frame];
    end
  end

  assign agree_control = !armed || {r20.read_enable, r20.row_valid, r20.fetched}
                                   == {r21.read_enable, r21.row_valid, r21.fetched};

  // window memory addresses while each memory is read
  assign agree_address = !armed || address_differs == 4'b0000;

  assign agree_row = !armed || !r20.row_valid || r20.row_data == r21.row_data;

  // the flags that the window takes with fetched
  assign agree_fetched = !armed || !r20.fetched
                      || {r20.fetched_column_end, r20.fetched_stripe_end}
                         == {r21.fetched_column_end, r21.fetched_stripe_end};

  // ------------------------------------------------------------
  // Lemmas
  // ------------------------------------------------------------

  // Internal equalities that make the comparison inductive, proved with it. Each group of registers is equal once
  // it has been loaded since reset, and a row entry of an aligner once the first word of a row has been written to it.
  typedef struct packed {
    logic            vectors_load;
    logic            offsets_load;
    logic            frame_load;
    logic [3:0]      read_enable;
    logic [3:0]      data_valid;
    logic            fetched;
    logic            delivery_active;
    logic [4:0]      delivery_count;
    logic            row_valid;
  } state_t;

  state_t state_r20;
  state_t state_r21;

  assign state_r20 = '{u_release_2_0.vectors_load, u_release_2_0.offsets_load, u_release_2_0.frame_load,
                       u_release_2_0.read_enable, u_release_2_0.data_valid, u_release_2_0.fetched,
                       u_release_2_0.delivery_active, u_release_2_0.delivery_count, u_release_2_0.row_valid};
  assign state_r21 = '{u_release_2_1.vectors_load, u_release_2_1.offsets_load, u_release_2_1.frame_load,
                       u_release_2_1.read_enable, u_release_2_1.data_valid, u_release_2_1.fetched,
                       u_release_2_1.delivery_active, u_release_2_1.delivery_count, u_release_2_1.row_valid};

  assign lemma_state = !armed || state_r20 == state_r21;

  // loads since reset
  logic       vectors_seen;
  logic       offsets_seen;
  logic [3:0] engine_seen;
  logic [1:0][3:0] written;

  always_ff @(posedge clk) begin
    if (rst) begin
      vectors_seen <= 1'b0;
      offsets_seen <= 1'b0;
      engine_seen <= 4'b0000;
      written <= '0;
    end else begin
      vectors_seen <= vectors_seen || u_release_2_0.vectors_load;
      offsets_seen <= offsets_seen || u_release_2_0.offsets_load;
      engine_seen <= engine_seen | u_release_2_0.engine_load;
      for (int aligner = 0; aligner < 2; aligner++) begin
        if (u_release_2_0.aligner_active[aligner] && !u_release_2_0.aligner_count[aligner][0]) begin
          written[aligner][u_release_2_0.aligner_count[aligner][2:1]] <= 1'b1;
        end
      end
    end
  end

  logic [3:0] engine_differs;
  logic [3:0] count_differs;

  always_comb begin
    for (int frame = 0; frame < 4; frame++) begin
      engine_differs[frame] = engine_seen[frame]
                           && {u_release_2_0.engine_count[frame], u_release_2_0.engine_wrap[frame],
                               u_release_2_0.engine_offset[frame], u_release_2_0.read_address[frame]}
                              != {u_release_2_1.engine_count[frame], u_release_2_1.engine_wrap[frame],
                                  u_release_2_1.engine_offset[frame], u_release_2_1.read_address[frame]};
      count_differs[frame] = u_release_2_0.data_valid[frame]
                          && u_release_2_0.data_count[frame] != u_release_2_1.data_count[frame];
    end
  end

  assign lemma_loaded = !armed
                     || (!vectors_seen
                         || {u_release_2_0.vector_x[1], u_release_2_0.vector_x[2], u_release_2_0.vector_x[3],
                             u_release_2_0.vector_y[1], u_release_2_0.vector_y[2], u_release_2_0.vector_y[3]}
                            == {u_release_2_1.vector_x[1], u_release_2_1.vector_x[2], u_release_2_1.vector_x[3],
                                u_release_2_1.vector_y[1], u_release_2_1.vector_y[2], u_release_2_1.vector_y[3]})
                        && (!offsets_seen
                            || {u_release_2_0.frame_offset[0], u_release_2_0.frame_offset[1],
                                u_release_2_0.frame_offset[2], u_release_2_0.frame_offset[3],
                                u_release_2_0.frame_slot[0], u_release_2_0.frame_slot[1], u_release_2_0.frame_slot[2],
                                u_release_2_0.frame_slot[3], u_release_2_0.frame_row[0], u_release_2_0.frame_row[1],
                                u_release_2_0.frame_row[2], u_release_2_0.frame_row[3]}
                               == {u_release_2_1.frame_offset[0], u_release_2_1.frame_offset[1],
                                   u_release_2_1.frame_offset[2], u_release_2_1.frame_offset[3],
                                   u_release_2_1.frame_slot[0], u_release_2_1.frame_slot[1],
                                   u_release_2_1.frame_slot[2], u_release_2_1.frame_slot[3],
                                   u_release_2_1.frame_row[0], u_release_2_1.frame_row[1],
                                   u_release_2_1.frame_row[2], u_release_2_1.frame_row[3]})
                        && (!engine_seen[3]
                            || {u_release_2_0.fetched_column_end, u_release_2_0.fetched_stripe_end}
                               == {u_release_2_1.fetched_column_end, u_release_2_1.fetched_stripe_end})
                        && engine_differs == 4'b0000 && count_differs == 4'b0000;

  // what runs implies the loads behind it
  assign lemma_seen = !armed
                   || (!u_release_2_0.offsets_load || vectors_seen)
                      && (!(u_release_2_0.frame_load || engine_seen != 4'b0000) || offsets_seen)
                      && ((u_release_2_0.read_enable | u_release_2_0.data_valid) & ~engine_seen) == 4'b0000
                      && (!u_release_2_0.fetched || engine_seen[3])
                      && (!u_release_2_0.delivery_active
                          || written[u_release_2_0.delivery_count[3]][u_release_2_0.delivery_count[1:0]]);

  logic [1:0][3:0] rows_differ;

  always_comb begin
    for (int aligner = 0; aligner < 2; aligner++) begin
      for (int row = 0; row < 4; row++) begin
        rows_differ[aligner][row] = written[aligner][row]
                                 && u_release_2_0.entry[aligner][row] != u_release_2_1.entry[aligner][row];
      end
    end
  end

  assign lemma_rows = !armed || rows_differ == '0;

endmodule
