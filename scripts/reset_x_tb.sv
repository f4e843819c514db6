// ============================================================
// reset_x_tb.sv
// Four-state reset test of the control outputs
// ============================================================

`timescale 1ps / 1ps

module reset_x_tb;

  localparam int PERIOD_PS    = 800;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE       = 4;
  localparam int IDLE_CYCLES  = 400;
  localparam int TAIL_CYCLES  = 400;
  localparam int TAIL_LIMIT   = 8000;
  localparam int MAX_BEATS    = 4096;
  localparam int OUTPUTS      = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = 'x;
  logic [1:0]   s_axis_tuser = 'x;
  logic         s_axis_tlast = 1'bx;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [79:0]  m_axis_tdata;
  wire          m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  wire          status_error;
  wire          status_idle;
  wire  [15:0]  scan_out;

  saltarello_dnr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .status_error  (status_error),
    .status_idle   (status_idle),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(PERIOD_PS / 2) clk = ~clk;

  // ------------------------------------------------------------
  // Input burst
  // ------------------------------------------------------------

  logic [130:0] beats [MAX_BEATS + 1];
  int           beat_count;
  int           next_beat = 1;
  bit           sending = 1'b0;
  int           accepted = 0;
  int           delivered = 0;
  int           first_accepted = -1;
  int           first_delivered = -1;
  int           cycle = 0;

  // Data lines are left unknown whenever tvalid is low.
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accepted <= accepted + 1;
      if (first_accepted < 0) begin
        first_accepted <= cycle;
      end
    end
    if (m_axis_tvalid === 1'b1) begin
      delivered <= delivered + 1;
      if (first_delivered < 0) begin
        first_delivered <= cycle;
      end
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      if (sending && next_beat <= beat_count) begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= beats[next_beat];
        next_beat <= next_beat + 1;
      end else begin
        s_axis_tvalid <= 1'b0;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= 'x;
      end
    end
  end

  // ------------------------------------------------------------
  // Unknown outputs, counted by phase
  // ------------------------------------------------------------

  string phase = "start";
  bit    watching = 1'b0;
  int    unknown [string][OUTPUTS];
  int    cycles [string];
  int    first_unknown [OUTPUTS];
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "status_error", "status_idle"};

  always @(negedge clk) begin
    logic [OUTPUTS-1:0] values;
    cycle++;
    values = {status_idle, status_error, m_axis_tlast, m_axis_tvalid, s_axis_tready};
    if (watching) begin
      if (!cycles.exists(phase)) begin
        cycles[phase] = 0;
        for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
          unknown[phase][output_index] = 0;
        end
      end
      cycles[phase]++;
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if ($isunknown(values[output_index])) begin
          unknown[phase][output_index]++;
          if (first_unknown[output_index] < 0) begin
            first_unknown[output_index] = cycle;
          end
        end
      end
    end
  end

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------

  initial begin
    string folder;
    int limit;
    int failed;

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      first_unknown[output_index] = -1;
    end
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/restart";
    end
    $readmemh({folder, "/in.hex"}, beats);
    beat_count = beats[0];
    if (beat_count < 1 || beat_count > MAX_BEATS) begin
      $fatal(1, "RESET4 FAIL: %s/in.hex is missing or holds %0d beats", folder, beat_count);
    end
    if ($value$plusargs("beats=%d", limit) && limit < beat_count) begin
      beat_count = limit;
    end

    // Reset from an unknown state
    run_cycles(SETTLE);
    watching = 1'b1;
    phase = "reset";
    run_cycles(RESET_CYCLES - SETTLE);
    @(negedge clk);
    rst_n = 1'b1;

    phase = "idle";
    run_cycles(IDLE_CYCLES);

    phase = "burst";
    sending = 1'b1;
    wait (next_beat > beat_count);
    @(posedge clk iff (!s_axis_tvalid));
    sending = 1'b0;

    // The tail runs until the block reports idle again, so a whole tile drains.
    phase = "tail";
    for (int tail = 0; tail < TAIL_LIMIT; tail++) begin
      @(posedge clk);
      if (tail >= TAIL_CYCLES && status_idle === 1'b1) begin
        break;
      end
    end
    @(negedge clk);
    watching = 1'b0;

    // Summary
    failed = 0;
    $display("reset4: %0d beats of %s accepted, %0d output beats", accepted, folder, delivered);
    $display("reset4: first output beat %0d cycles after the first input beat", first_delivered - first_accepted);
    $display("%14s %7s %7s %7s %7s %12s", "output", "reset", "idle", "burst", "tail", "first X");
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      $display("%14s %7d %7d %7d %7d %12d", names[output_index], unknown["reset"][output_index],
               unknown["idle"][output_index], unknown["burst"][output_index], unknown["tail"][output_index],
               first_unknown[output_index]);
      if (first_unknown[output_index] >= 0) begin
        failed++;
      end
    end
    $display("%14s %7d %7d %7d %7d", "cycles", cycles["reset"], cycles["idle"], cycles["burst"], cycles["tail"]);
    if (failed != 0) begin
      $error("RESET4 FAIL: %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
    end else if (accepted != beat_count) begin
      $error("RESET4 FAIL: %0d of %0d beats accepted", accepted, beat_count);
    end else begin
      $display("RESET4 PASS: no control output unknown from cycle %0d after reset to the end", SETTLE);
    end
    $finish;
  end

endmodule
