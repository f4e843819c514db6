// ============================================================
// miter_dct8_inverse.sv
// Inverse engine of release 2.1 against release 2.0
// ============================================================

module dnr_dct8_inverse_miter (
  input  logic clk,
  output logic agree_control,
  output logic agree_result
);

  localparam int RESET_CYCLES = 1;

  // tag width of the one instance, in dnr_idct
  localparam int TAG_BITS = 4;

  // free inputs, registered so that they change only at the clock edge
  typedef struct packed {
    logic                rst;
    logic                valid;
    logic                bypass;
    logic                row;
    logic [TAG_BITS-1:0] tag;
    logic [7:0][15:0]    lane;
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
    logic                busy;
    logic                valid;
    logic                row;
    logic [TAG_BITS-1:0] tag;
    logic [7:0][15:0]    lane;
  } outputs_t;

  outputs_t r20;
  outputs_t r21;

  dnr_dct8_inverse_r20 #(
    .TAG_BITS (TAG_BITS)
  ) u_release_2_0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (stimulus.valid),
    .in_bypass (stimulus.bypass),
    .in_row    (stimulus.row),
    .in_tag    (stimulus.tag),
    .in_lane   (stimulus.lane),
    .busy      (r20.busy),
    .out_valid (r20.valid),
    .out_row   (r20.row),
    .out_tag   (r20.tag),
    .out_lane  (r20.lane)
  );

  dnr_dct8_inverse #(
    .TAG_BITS (TAG_BITS)
  ) u_release_2_1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (stimulus.valid),
    .in_bypass (stimulus.bypass),
    .in_row    (stimulus.row),
    .in_tag    (stimulus.tag),
    .in_lane   (stimulus.lane),
    .busy      (r21.busy),
    .out_valid (r21.valid),
    .out_row   (r21.row),
    .out_tag   (r21.tag),
    .out_lane  (r21.lane)
  );

  // ------------------------------------------------------------
  // Compared outputs
  // ------------------------------------------------------------

  assign agree_control = !armed || {r20.busy, r20.valid} == {r21.busy, r21.valid};

  assign agree_result = !armed || !r20.valid || {r20.row, r20.tag, r20.lane} == {r21.row, r21.tag, r21.lane};

endmodule
