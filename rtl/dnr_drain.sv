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
  input  logic                  out_tready,
  input  logic                  out_open,
  output logic [79:0]           out_data,
  output logic                  out_user,
  output logic                  out_last,
  output logic                  idle
);

  // ------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------

  localparam int STAGES = dnr_pkg::DRAIN_STAGES;

  typedef struct packed {
    logic       valid;
    logic [1:0] phase;
    logic       user;
    logic       last;
  } control_t;

  // Two quotient bits of a restoring division by 2 * weight. The window is below four divisors on entry
  // and below one divisor on exit, so 13 bits go in and 11 come out. The three trial differences are
  // formed side by side.
  function automatic logic [12:0] divide_step(input logic [12:0] window, input logic [9:0] weight);
    logic [13:0] less_one;
    logic [13:0] less_two;
    logic [13:0] less_three;
    less_one = {1'b0, window} - {3'b000, weight, 1'b0};
    less_two = {1'b0, window} - {2'b00, weight, 2'b00};
    less_three = {1'b0, window} - {2'b00, weight, 2'b00} - {3'b000, weight, 1'b0};
    if (!less_three[13]) begin
      divide_step = {2'd3, less_three[10:0]};
    end else if (!less_two[13]) begin
      divide_step = {2'd2, less_two[10:0]};
    end else if (!less_one[13]) begin
      divide_step = {2'd1, less_one[10:0]};
    end else begin
      divide_step = {2'd0, window[10:0]};
    end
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

  logic [1:0] read_step;
  logic       beat_clk;

  assign read_step = drain_grant & ~clear_due;

  // The enable sees the grant of the memory arbiter, which is formed from this unit's read requests.
  dnr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (start || read_step != 2'b00 || rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (rst) begin
      read_beat <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (start) begin
          read_beat[bank] <= '0;
        end else if (read_step[bank]) begin
          read_beat[bank] <= read_beat[bank] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_due <= '0;
      in_flight <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        in_flight[bank] <= read_step[bank];
        if (!start && drain_grant[bank]) begin
          clear_due[bank] <= !clear_due[bank];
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
  logic       out_ready;
  logic       taken;

  assign out_ready = out_tready && out_open;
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

  logic [31:0]        field [2];
  logic signed [23:0] numerator [2];
  logic [9:0]         weight_sum [2];
  logic [18:0]        remainder3 [2];
  logic [16:0]        remainder4 [2];
  logic [14:0]        remainder5 [2];
  logic [12:0]        remainder6 [2];
  logic [1:0]         quotient3 [2];
  logic [3:0]         quotient4 [2];
  logic [5:0]         quotient5 [2];
  logic [7:0]         quotient6 [2];
  logic [9:0]         divisor3 [2];
  logic [9:0]         divisor4 [2];
  logic [9:0]         divisor5 [2];
  logic [9:0]         divisor6 [2];
  logic [1:0]         zero3;
  logic [1:0]         zero4;
  logic [1:0]         zero5;
  logic [1:0]         zero6;
  logic [1:0]         overflow3;
  logic [1:0]         overflow4;
  logic [1:0]         overflow5;
  logic [1:0]         overflow6;
  logic [9:0]         sample7 [2];

  // field select
  always_ff @(posedge stage_clk[1]) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [127:0] word;
      word = hold[lane == 0 ? feed_beat[2] : !feed_beat[2]];
      field[lane] <= word[32*feed_phase +: 32];
    end
  end

  // numerator and weight sum, upper half by carry select
  always_ff @(posedge stage_clk[2]) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [11:0] lower;
      logic [12:0] upper;
      lower = {1'b0, field[lane][9:0], 1'b0} + {2'b00, field[lane][31:22]};
      upper = 13'(signed'(field[lane][21:10]));
      numerator[lane] <= {lower[11] ? upper + 13'd1 : upper, lower[10:0]};
      weight_sum[lane] <= field[lane][31:22];
    end
  end

  // quotient bits 9 and 8, range checks
  always_ff @(posedge stage_clk[3]) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [12:0] step;
      step = divide_step(numerator[lane][20:8], weight_sum[lane]);
      remainder3[lane] <= {step[10:0], numerator[lane][7:0]};
      quotient3[lane] <= step[12:11];
      divisor3[lane] <= weight_sum[lane];
      zero3[lane] <= weight_sum[lane] == 10'd0 || numerator[lane] < 24'sd0;
      overflow3[lane] <= numerator[lane][22:0] >= {2'b00, weight_sum[lane], 11'd0};
    end
  end

  // quotient bits 7 and 6
  always_ff @(posedge stage_clk[4]) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [12:0] step;
      step = divide_step(remainder3[lane][18:6], divisor3[lane]);
      remainder4[lane] <= {step[10:0], remainder3[lane][5:0]};
      quotient4[lane] <= {quotient3[lane], step[12:11]};
      divisor4[lane] <= divisor3[lane];
      zero4[lane] <= zero3[lane];
      overflow4[lane] <= overflow3[lane];
    end
  end

  // quotient bits 5 and 4
  always_ff @(posedge stage_clk[5]) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [12:0] step;
      step = divide_step(remainder4[lane][16:4], divisor4[lane]);
      remainder5[lane] <= {step[10:0], remainder4[lane][3:0]};
      quotient5[lane] <= {quotient4[lane], step[12:11]};
      divisor5[lane] <= divisor4[lane];
      zero5[lane] <= zero4[lane];
      overflow5[lane] <= overflow4[lane];
    end
  end

  // quotient bits 3 and 2
  always_ff @(posedge stage_clk[6]) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [12:0] step;
      step = divide_step(remainder5[lane][14:2], divisor5[lane]);
      remainder6[lane] <= {step[10:0], remainder5[lane][1:0]};
      quotient6[lane] <= {quotient5[lane], step[12:11]};
      divisor6[lane] <= divisor5[lane];
      zero6[lane] <= zero5[lane];
      overflow6[lane] <= overflow5[lane];
    end
  end

  // quotient bits 1 and 0, clipping
  always_ff @(posedge stage_clk[7]) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [12:0] step;
      step = divide_step(remainder6[lane], divisor6[lane]);
      if (zero6[lane]) begin
        sample7[lane] <= 10'd0;
      end else if (overflow6[lane]) begin
        sample7[lane] <= 10'd1023;
      end else begin
        sample7[lane] <= {quotient6[lane], step[12:11]};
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

  for (genvar phase = 0; phase < 3; phase++) begin : g_assembly
    logic [1:0][9:0] samples;
    logic            samples_load;
    logic            samples_clk;

    assign samples_load = control[STAGES].valid && control[STAGES].phase == 2'(phase);

    dnr_clock_gate u_assembly_gate (
      .clk         (clk),
      .enable      (samples_load || rst),
      .test_enable (scan_en),
      .gated_clk   (samples_clk)
    );

    always_ff @(posedge samples_clk) begin
      if (samples_load) begin
        samples <= {sample7[1], sample7[0]};
      end
    end

    assign assembly[phase] = samples;
  end

  always_comb begin
    for (int phase = 0; phase < 3; phase++) begin
      beat_data[10*phase +: 10] = assembly[phase][0];
      beat_data[10*(phase + 4) +: 10] = assembly[phase][1];
    end
    beat_data[30 +: 10] = sample7[0];
    beat_data[70 +: 10] = sample7[1];
  end

  // ------------------------------------------------------------
  // Output skid buffer
  // ------------------------------------------------------------

  // At most two beats are fed ahead of the consumer, so the spare entry never overflows.
  logic        spare_valid;
  logic [79:0] spare_data;
  logic        spare_user;
  logic        spare_last;
  logic        beat_waiting;
  logic        out_fill;
  logic        out_advance;
  logic        spare_fill;
  logic        spare_stall;
  logic        out_clk;
  logic        spare_clk;

  // The output register loads when it is free or taken and a beat waits, the spare when a beat is pushed that cannot
  // go straight to the output. m_axis_tready arrives late, so every other term is formed from flops and the port
  // passes just one AND and one OR on its way to each gate enable.
  assign beat_waiting = spare_valid || push;
  assign out_fill = rst || (beat_waiting && !out_valid);
  assign out_advance = beat_waiting && out_valid && out_open;
  assign spare_fill = rst || (push && spare_valid) || (push && out_valid && !out_open);
  assign spare_stall = push && out_valid && out_open;

  dnr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_fill || (out_advance && out_tready)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  dnr_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_fill || (spare_stall && !out_tready)),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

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

  // Out of reset the gates open exactly in the load cycles, so m_axis_tready stays off the data inputs of these
  // registers. In reset the port is closed, so a beat can load only into a free register.
  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_user <= 1'b0;
      out_last <= 1'b0;
    end else if (spare_valid) begin
      out_user <= spare_user;
      out_last <= spare_last;
    end else begin
      out_user <= control[STAGES].user;
      out_last <= control[STAGES].last;
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst || (beat_waiting && !out_valid)) begin
      out_data <= spare_valid ? spare_data : beat_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    if (!rst || (push && (spare_valid || out_valid))) begin
      spare_data <= beat_data;
      spare_user <= control[STAGES].user;
      spare_last <= control[STAGES].last;
    end
  end

  // ------------------------------------------------------------
  // Status
  // ------------------------------------------------------------

  assign idle = !active && pending == 2'b00 && hold_valid == 2'b00 && !feed_active && reserved == 2'd0;

  closed_in_reset : assert property (
    @(posedge clk)
    rst |-> !out_open
  );

  buffer_overflow : assert property (
    @(posedge clk) disable iff (rst)
    push |-> !(spare_valid && out_valid && !taken)
  );

endmodule
