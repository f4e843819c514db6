// ============================================================
// dnr_config.sv
// Configuration packet decode and per-slot copies
// ============================================================

module dnr_config (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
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
  logic        head_load;
  logic        state_clk;
  logic        head_clk;
  logic        commit_clk;
  logic [1:0]  slot_clk;

  assign beat_ready = 1'b1;

  // ------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------

  // Each group of registers is clocked in the cycles of its own load term and in reset. The terms come from the
  // input buffer's flops, the decode state and the record unit's snapshot, and each register keeps its load
  // condition behind its gate, so it loads in the same cycles as without the gate.
  assign head_load = beat_valid & (state == HEAD);

  dnr_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (beat_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  dnr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  dnr_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit || rst),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  for (genvar index = 0; index < 2; index++) begin : g_slot_gate
    dnr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((snapshot && snapshot_slot == index[0]) || rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[index])
    );
  end

  // ------------------------------------------------------------
  // Packet decode
  // ------------------------------------------------------------

  always_ff @(posedge state_clk) begin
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

  always_ff @(posedge head_clk) begin
    if (head_load) begin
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

  always_ff @(posedge commit_clk) begin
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

  // one copy for each slot, each behind the gate of its own snapshot
  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic        bypass_copy;
    logic [31:0] weights_copy;

    always_ff @(posedge slot_clk[index]) begin
      if (snapshot && snapshot_slot == index[0]) begin
        bypass_copy <= bypass;
        weights_copy <= weights;
      end
    end

    assign slot_bypass[index] = bypass_copy;
    assign slot_weights[index] = weights_copy;
  end

  assign idle = (state == HEAD);

endmodule
