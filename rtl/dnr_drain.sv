// ============================================================
// dnr_drain.sv
// Tile division, rounding, clipping and output buffer
// ============================================================

module dnr_drain (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [1:0]            tile_done,
  input  logic [1:0]            slot_first_in_plane,
  output logic [1:0]            drain_enable,
  output logic [1:0]            drain_write,
  output logic [1:0][7:0]       drain_address,
  input  logic [1:0]            drain_grant,
  input  logic [1:0][127:0]     drain_read_data,
  output logic [1:0]            slot_drained,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [79:0]           out_data,
  output logic                  out_user,
  output logic                  out_last,
  output logic                  idle
);

  // ------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------

  localparam int STAGES = 5;

  typedef struct packed {
    logic       valid;
    logic [1:0] phase;
    logic       user;
    logic       last;
  } control_t;

  typedef struct packed {
    logic [20:0] remainder;
    logic [10:0] divisor;
    logic [9:0]  quotient;
    logic        zero;
    logic        overflow;
  } division_t;

  // One bit of a restoring division. The remainder stays below twice the shifted divisor, so twelve bits
  // of it take part in each step.
  function automatic division_t divide_step(input division_t state, input logic [4:0] position);
    logic [11:0] upper;
    upper = state.remainder[position +: 12];
    if (upper >= {1'b0, state.divisor}) begin
      state.remainder[position +: 12] = upper - {1'b0, state.divisor};
      state.quotient[position[3:0]] = 1'b1;
    end
    divide_step = state;
  endfunction

  // ------------------------------------------------------------
  // Tile queue
  // ------------------------------------------------------------

  logic [1:0] pending;
  logic       next_slot;
  logic       active;
  logic       active_slot;
  logic       tile_first;
  logic       start;
  logic       start_slot;
  logic       finished;

  logic [1:0][7:0] read_beat;
  logic [1:0]      clear_due;
  logic [1:0]      in_flight;
  logic [1:0]      hold_valid;
  logic            release_hold;

  assign start = !active && pending != 2'b00;
  assign start_slot = pending[next_slot] ? next_slot : !next_slot;
  assign finished = active && read_beat[0] == 8'd128 && read_beat[1] == 8'd128 && clear_due == 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      next_slot <= 1'b0;
      active <= 1'b0;
      active_slot <= 1'b0;
      slot_drained <= '0;
    end else begin
      pending <= pending | tile_done;
      slot_drained <= '0;
      if (start) begin
        pending[start_slot] <= 1'b0;
        next_slot <= !start_slot;
        active <= 1'b1;
        active_slot <= start_slot;
      end
      if (finished) begin
        active <= 1'b0;
        slot_drained[active_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tile_first <= slot_first_in_plane[start_slot];
    end
  end

  // ------------------------------------------------------------
  // Memory reads and clears
  // ------------------------------------------------------------

  // Each bank reads a word, then clears it, then reads the next one once its holding register is free.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [6:0] beat;
      beat = clear_due[bank] ? read_beat[bank][6:0] - 7'd1 : read_beat[bank][6:0];
      drain_enable[bank] = active && (clear_due[bank]
                        || (read_beat[bank] != 8'd128 && (!hold_valid[bank] || release_hold)));
      drain_write[bank] = clear_due[bank];
      drain_address[bank] = {active_slot, beat};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_beat <= '0;
      clear_due <= '0;
      in_flight <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        in_flight[bank] <= drain_grant[bank] && !clear_due[bank];
        if (start) begin
          read_beat[bank] <= '0;
        end else if (drain_grant[bank]) begin
          if (clear_due[bank]) begin
            clear_due[bank] <= 1'b0;
          end else begin
            clear_due[bank] <= 1'b1;
            read_beat[bank] <= read_beat[bank] + 8'd1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Holding registers
  // ------------------------------------------------------------

  logic [1:0]        hold_enable;
  logic [1:0]        hold_clk;
  logic [1:0][127:0] hold;

  for (genvar bank = 0; bank < 2; bank++) begin : g_hold
    logic [127:0] word;

    assign hold_enable[bank] = in_flight[bank] || rst;

    dnr_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_enable[bank]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[bank])
    );

    always_ff @(posedge hold_clk[bank]) begin
      word <= drain_read_data[bank];
    end

    assign hold[bank] = word;
  end

  // ------------------------------------------------------------
  // Sample feed
  // ------------------------------------------------------------

  logic       feed_active;
  logic [1:0] feed_phase;
  logic [6:0] feed_beat;
  logic       feed_start;
  logic [1:0] reserved;
  logic       taken;

  assign taken = out_valid && out_ready;
  assign feed_start = !feed_active && hold_valid == 2'b11 && reserved != 2'd2;
  assign release_hold = feed_active && feed_phase == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_active <= 1'b0;
      feed_phase <= '0;
      feed_beat <= '0;
      hold_valid <= '0;
      reserved <= '0;
    end else begin
      reserved <= reserved + 2'(feed_start) - 2'(taken);
      if (feed_start) begin
        feed_active <= 1'b1;
      end
      if (feed_active) begin
        feed_phase <= feed_phase + 2'd1;
      end
      if (release_hold) begin
        feed_active <= 1'b0;
        feed_beat <= feed_beat + 7'd1;
        hold_valid <= 2'b00;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (in_flight[bank]) begin
          hold_valid[bank] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Division pipeline
  // ------------------------------------------------------------

  control_t        control [1:STAGES];
  logic [STAGES:1] stage_clk;
  logic [STAGES:1] stage_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        control[stage].valid <= 1'b0;
      end
    end else begin
      control[1] <= '{valid: feed_active, phase: feed_phase, user: tile_first && feed_beat == 7'd0,
                      last: feed_beat == 7'd127};
      for (int stage = 2; stage <= STAGES; stage++) begin
        control[stage] <= control[stage-1];
      end
    end
  end

  assign stage_enable[1] = feed_active || rst;
  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_enable
    assign stage_enable[stage] = control[stage-1].valid || rst;
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_gate
    dnr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  logic signed [23:0] numerator [2];
  logic [9:0]         weight_sum [2];
  division_t          division2 [2];
  division_t          division3 [2];
  division_t          division4 [2];
  logic [9:0]         sample5 [2];

  // numerator and divisor
  always_ff @(posedge stage_clk[1]) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [127:0] word;
      logic [31:0]  field;
      word = hold[lane == 0 ? feed_beat[2] : !feed_beat[2]];
      field = word[32*feed_phase +: 32];
      numerator[lane] <= 24'(signed'(field[21:0])) * 24'sd2 + 24'(field[31:22]);
      weight_sum[lane] <= field[31:22];
    end
  end

  // quotient bits 9 and 8, range checks
  always_ff @(posedge stage_clk[2]) begin
    for (int lane = 0; lane < 2; lane++) begin
      division_t state;
      state.remainder = numerator[lane][20:0];
      state.divisor = {weight_sum[lane], 1'b0};
      state.quotient = '0;
      state.zero = weight_sum[lane] == 10'd0 || numerator[lane] < 24'sd0;
      state.overflow = numerator[lane][22:0] >= {2'b00, weight_sum[lane], 11'd0};
      for (int position = 9; position >= 8; position--) begin
        state = divide_step(state, 5'(position));
      end
      division2[lane] <= state;
    end
  end

  // quotient bits 7 to 5
  always_ff @(posedge stage_clk[3]) begin
    for (int lane = 0; lane < 2; lane++) begin
      division_t state;
      state = division2[lane];
      for (int position = 7; position >= 5; position--) begin
        state = divide_step(state, 5'(position));
      end
      division3[lane] <= state;
    end
  end

  // quotient bits 4 to 2
  always_ff @(posedge stage_clk[4]) begin
    for (int lane = 0; lane < 2; lane++) begin
      division_t state;
      state = division3[lane];
      for (int position = 4; position >= 2; position--) begin
        state = divide_step(state, 5'(position));
      end
      division4[lane] <= state;
    end
  end

  // quotient bits 1 and 0, clipping
  always_ff @(posedge stage_clk[5]) begin
    for (int lane = 0; lane < 2; lane++) begin
      division_t state;
      state = division4[lane];
      for (int position = 1; position >= 0; position--) begin
        state = divide_step(state, 5'(position));
      end
      if (state.zero) begin
        sample5[lane] <= 10'd0;
      end else if (state.overflow) begin
        sample5[lane] <= 10'd1023;
      end else begin
        sample5[lane] <= state.quotient;
      end
    end
  end

  // ------------------------------------------------------------
  // Beat assembly
  // ------------------------------------------------------------

  logic [2:0][1:0][9:0] assembly;
  logic                 push;
  logic [79:0]          beat_data;

  assign push = control[STAGES].valid && control[STAGES].phase == 2'd3;

  always_ff @(posedge clk) begin
    if (control[STAGES].valid && control[STAGES].phase != 2'd3) begin
      assembly[control[STAGES].phase] <= {sample5[1], sample5[0]};
    end
  end

  always_comb begin
    for (int phase = 0; phase < 3; phase++) begin
      beat_data[10*phase +: 10] = assembly[phase][0];
      beat_data[10*(phase + 4) +: 10] = assembly[phase][1];
    end
    beat_data[30 +: 10] = sample5[0];
    beat_data[70 +: 10] = sample5[1];
  end

  // ------------------------------------------------------------
  // Output skid buffer
  // ------------------------------------------------------------

  // At most two beats are fed ahead of the consumer, so the spare entry never overflows.
  logic        spare_valid;
  logic [79:0] spare_data;
  logic        spare_user;
  logic        spare_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || taken) begin
      if (spare_valid) begin
        out_valid <= 1'b1;
        spare_valid <= push;
      end else begin
        out_valid <= push;
      end
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  // the control outputs are reset, so that they are known before the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      out_user <= 1'b0;
      out_last <= 1'b0;
    end else if (!out_valid || taken) begin
      if (spare_valid) begin
        out_user <= spare_user;
        out_last <= spare_last;
      end else if (push) begin
        out_user <= control[STAGES].user;
        out_last <= control[STAGES].last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || taken) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else if (push) begin
        out_data <= beat_data;
      end
    end
    if (push && (spare_valid || (out_valid && !taken))) begin
      spare_data <= beat_data;
      spare_user <= control[STAGES].user;
      spare_last <= control[STAGES].last;
    end
  end

  // ------------------------------------------------------------
  // Status
  // ------------------------------------------------------------

  assign idle = !active && pending == 2'b00 && hold_valid == 2'b00 && !feed_active && reserved == 2'd0;

  buffer_overflow : assert property (
    @(posedge clk) disable iff (rst)
    push |-> !(spare_valid && out_valid && !taken)
  );

endmodule
