// ============================================================
// miter_config.sv
// Configuration unit of release 2.1 against release 2.0
// ============================================================

module dnr_config_miter (
  input  logic clk,
  output logic agree_status,
  output logic agree_set,
  output logic agree_slot_0,
  output logic agree_slot_1
);

  localparam int RESET_CYCLES = 1;

  // free inputs, registered so that they change only at the clock edge
  typedef struct packed {
    logic        rst;
    logic        beat_valid;
    logic [32:0] beat_data;
    logic        beat_last;
    logic        snapshot;
    logic        snapshot_slot;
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
    logic             beat_ready;
    logic [7:0]       width;
    logic [7:0]       height;
    logic [1:0]       slot_bypass;
    logic [1:0][31:0] slot_weights;
    logic             error;
    logic             clear_error;
    logic             idle;
  } outputs_t;

  outputs_t r20;
  outputs_t r21;

  dnr_config_r20 u_release_2_0 (
    .clk           (clk),
    .rst           (rst),
    .beat_valid    (stimulus.beat_valid),
    .beat_ready    (r20.beat_ready),
    .beat_data     (stimulus.beat_data),
    .beat_last     (stimulus.beat_last),
    .snapshot      (stimulus.snapshot),
    .snapshot_slot (stimulus.snapshot_slot),
    .width         (r20.width),
    .height        (r20.height),
    .slot_bypass   (r20.slot_bypass),
    .slot_weights  (r20.slot_weights),
    .error         (r20.error),
    .clear_error   (r20.clear_error),
    .idle          (r20.idle)
  );

  dnr_config u_release_2_1 (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .beat_valid    (stimulus.beat_valid),
    .beat_ready    (r21.beat_ready),
    .beat_data     (stimulus.beat_data),
    .beat_last     (stimulus.beat_last),
    .snapshot      (stimulus.snapshot),
    .snapshot_slot (stimulus.snapshot_slot),
    .width         (r21.width),
    .height        (r21.height),
    .slot_bypass   (r21.slot_bypass),
    .slot_weights  (r21.slot_weights),
    .error         (r21.error),
    .clear_error   (r21.clear_error),
    .idle          (r21.idle)
  );

  // ------------------------------------------------------------
  // Compared outputs
  // ------------------------------------------------------------

  // record slots that have taken a copy since reset
  logic [1:0] copied;

  always_ff @(posedge clk) begin
    if (rst) begin
      copied <= 2'b00;
    end else if (stimulus.snapshot) begin
      copied[stimulus.snapshot_slot] <= 1'b1;
    end
  end

  assign agree_status = !armed || {r20.beat_ready, r20.error, r20.clear_error, r20.idle}
                                  == {r21.beat_ready, r21.error, r21.clear_error, r21.idle};

  assign agree_set = !armed || {r20.width, r20.height} == {r21.width, r21.height};

  assign agree_slot_0 = !armed || !copied[0]
                     || {r20.slot_bypass[0], r20.slot_weights[0]} == {r21.slot_bypass[0], r21.slot_weights[0]};

  assign agree_slot_1 = !armed || !copied[1]
                     || {r20.slot_bypass[1], r20.slot_weights[1]} == {r21.slot_bypass[1], r21.slot_weights[1]};

endmodule
