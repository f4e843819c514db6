// ============================================================
// miter_in_port.sv
// Input buffer of release 2.1 against release 2.0
// ============================================================

module dnr_in_port_miter (
  input  logic clk,
  output logic agree_ready,
  output logic agree_valid,
  output logic agree_status,
  output logic agree_beat
);

  localparam int RESET_CYCLES = 1;

  // free inputs, registered so that they change only at the clock edge
  typedef struct packed {
    logic         rst;
    logic         tvalid;
    logic         open;
    logic [127:0] data;
    logic [1:0]   user;
    logic         last;
    logic         sample_ready;
    logic         record_ready;
    logic         config_ready;
    logic         fill_next;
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

  // The ports are closed whenever the logic is in reset, and the valid is passed on only while they are open.
  logic open;
  logic valid;

  assign open = stimulus.open && !rst;
  assign valid = stimulus.tvalid && open;

  // ------------------------------------------------------------
  // Both releases
  // ------------------------------------------------------------

  typedef struct packed {
    logic         ready;
    logic [127:0] beat_data;
    logic         beat_last;
    logic         sample_valid;
    logic         record_valid;
    logic         config_valid;
    logic         error;
    logic         idle;
  } outputs_t;

  outputs_t r20;
  outputs_t r21;

  dnr_in_port_r20 u_release_2_0 (
    .clk          (clk),
    .rst          (rst),
    .s_valid      (valid),
    .s_ready      (r20.ready),
    .s_data       (stimulus.data),
    .s_user       (stimulus.user),
    .s_last       (stimulus.last),
    .beat_data    (r20.beat_data),
    .beat_last    (r20.beat_last),
    .sample_valid (r20.sample_valid),
    .sample_ready (stimulus.sample_ready),
    .record_valid (r20.record_valid),
    .record_ready (stimulus.record_ready),
    .config_valid (r20.config_valid),
    .config_ready (stimulus.config_ready),
    .fill_next    (stimulus.fill_next),
    .error        (r20.error),
    .idle         (r20.idle)
  );

  dnr_in_port u_release_2_1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .s_offered    (stimulus.tvalid),
    .s_open       (open),
    .s_valid      (valid),
    .s_ready      (r21.ready),
    .s_data       (stimulus.data),
    .s_user       (stimulus.user),
    .s_last       (stimulus.last),
    .beat_data    (r21.beat_data),
    .beat_last    (r21.beat_last),
    .sample_valid (r21.sample_valid),
    .sample_ready (stimulus.sample_ready),
    .record_valid (r21.record_valid),
    .record_ready (stimulus.record_ready),
    .config_valid (r21.config_valid),
    .config_ready (stimulus.config_ready),
    .fill_next    (stimulus.fill_next),
    .error        (r21.error),
    .idle         (r21.idle)
  );

  // ------------------------------------------------------------
  // Compared outputs
  // ------------------------------------------------------------

  assign agree_ready = !armed || r20.ready == r21.ready;

  assign agree_valid = !armed || {r20.sample_valid, r20.record_valid, r20.config_valid}
                               == {r21.sample_valid, r21.record_valid, r21.config_valid};

  assign agree_status = !armed || {r20.error, r20.idle} == {r21.error, r21.idle};

  // the head beat while the head register holds one
  assign agree_beat = !armed || r20.idle
                   || {r20.beat_data, r20.beat_last} == {r21.beat_data, r21.beat_last};

endmodule
