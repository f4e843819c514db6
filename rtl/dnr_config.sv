// ============================================================
// dnr_config.sv
// Configuration packet decode and per-slot copies
// ============================================================

module dnr_config (
  input  logic             clk,
  input  logic             rst,
  input  logic             beat_valid,
  output logic             beat_ready,
  input  logic [32:0]      beat_data,
  input  logic             beat_last,
  input  logic             snapshot,
  input  logic             snapshot_slot,
  output logic [7:0]       width,
  output logic [7:0]       height,
  output logic [1:0]       slot_bypass,
  output logic [1:0][31:0] slot_weights,
  output logic             error,
  output logic             clear_error,
  output logic             idle
);

  typedef enum logic [1:0] {
    HEAD,
    WEIGHTS,
    DROP
  } state_t;

  state_t      state;
  logic [7:0]  head_width;
  logic [7:0]  head_height;
  logic        head_bypass;
  logic        bypass;
  logic [31:0] weights;
  logic        commit;

  assign beat_ready = 1'b1;

  // ------------------------------------------------------------
  // Packet decode
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEAD;
    end else if (beat_valid) begin
      case (state)
        HEAD:    state <= beat_last ? HEAD : WEIGHTS;
        WEIGHTS: state <= beat_last ? HEAD : DROP;
        default: state <= beat_last ? HEAD : DROP;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & (state == HEAD)) begin
      head_width <= beat_data[7:0];
      head_height <= beat_data[15:8];
      head_bypass <= beat_data[16];
    end
  end

  assign commit = beat_valid & (state == WEIGHTS) & beat_last & (head_width != 8'd0) & (head_height != 8'd0);

  // short, long and zero-size packets leave the set in force
  assign error = beat_valid & ((state == HEAD) ? beat_last : ((state == WEIGHTS) & ~commit));

  // clear_error, bit 32 of the second beat, acts only with a packet that takes effect (release 1.2)
  assign clear_error = commit & beat_data[32];

  // ------------------------------------------------------------
  // Set in force
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      width <= 8'd120;
      height <= 8'd68;
      bypass <= 1'b0;
      weights <= {8'd22, 8'd22, 8'd22, 8'd0};
    end else if (commit) begin
      width <= head_width;
      height <= head_height;
      bypass <= head_bypass;
      weights <= beat_data[31:0];
    end
  end

  // ------------------------------------------------------------
  // Record slot copies
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (snapshot) begin
      slot_bypass[snapshot_slot] <= bypass;
      slot_weights[snapshot_slot] <= weights;
    end
  end

  assign idle = (state == HEAD);

endmodule
