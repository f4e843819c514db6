// ============================================================
// reset_sweep.sv
// Short resets swept across the workload traffic
// ============================================================

`timescale 1ns / 1ps

// The input triggers start 8 cycles before the workload's first block enters the row engine, which is 712 cycles
// after its first input beat is taken. Each range spans four block periods.
module reset_sweep #(
  parameter int InputFirst  = 704,
  parameter int InputCount  = 128,
  parameter int OutputFirst = 0,
  parameter int OutputCount = 128
);

  // ==========================================================
  // Schedule and limits
  // ==========================================================

  localparam int     MaxInBeats    = 8192;
  localparam int     MaxOutBeats   = 1024;
  localparam int     PowerOnCycles = 8;
  localparam int     SwitchCycles  = 2;
  localparam int     ShortestReset = 3;
  localparam int     LongestReset  = 5;
  localparam longint TriggerLimit  = 20000;
  localparam longint RestartLimit  = 20000;
  localparam int     IdleWait      = 5000;
  localparam int     IdleHold      = 64;
  localparam int     ErrorsShown   = 3;
  localparam longint Never         = 64'd1 << 60;

  // ==========================================================
  // Clock
  // ==========================================================

  logic clk = 1'b0;

  always #0.4 clk = ~clk;

  // ==========================================================
  // Device under test
  // ==========================================================

  logic         rst_n         = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic [1:0]   s_axis_tuser  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [79:0]  m_axis_tdata;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         status_error;
  logic         status_idle;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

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
    .m_axis_tready (m_axis_tready),
    .status_error  (status_error),
    .status_idle   (status_idle),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================
  // Case data
  // ==========================================================

  logic [131:0] workload_in  [MaxInBeats + 1];
  logic [83:0]  workload_out [MaxOutBeats + 1];
  logic [131:0] restart_in   [MaxInBeats + 1];
  logic [83:0]  restart_out  [MaxOutBeats + 1];

  int workload_in_beats;
  int workload_out_beats;
  int restart_in_beats;
  int restart_out_beats;

  bit playing_restart = 1'b0;

  function automatic int in_beats();
    return playing_restart ? restart_in_beats : workload_in_beats;
  endfunction

  function automatic int out_beats();
    return playing_restart ? restart_out_beats : workload_out_beats;
  endfunction

  function automatic logic [130:0] in_beat(input int index);
    return playing_restart ? restart_in[index + 1][130:0] : workload_in[index + 1][130:0];
  endfunction

  function automatic logic [81:0] out_beat(input int index);
    return playing_restart ? restart_out[index + 1][81:0] : workload_out[index + 1][81:0];
  endfunction

  function automatic string case_name();
    if (playing_restart) return "restart";
    return "workload";
  endfunction

  function automatic bit case_bad(input string name, input int beats_in, input int beats_out, input bit tail_unknown);
    if (beats_in <= 0 || beats_in > MaxInBeats || beats_out <= 0 || beats_out > MaxOutBeats || tail_unknown) begin
      $display("ERROR: case %s is missing, unreadable or shorter than its counts", name);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================
  // Trial state
  // ==========================================================

  longint edge_count     = 0;
  int     in_next        = 0;
  int     out_next       = 0;
  bit     in_enable      = 1'b0;
  bit     in_taken       = 1'b0;
  longint first_in_edge  = Never;
  longint first_out_edge = Never;
  longint start_edge     = 0;
  longint quiet_from     = Never;
  longint quiet_until    = Never;

  int     trial          = 0;
  int     trial_errors   = 0;
  string  trial_label    = "";
  string  first_failure  = "";

  task automatic fail_trial(input string text);
    trial_errors++;
    if (trial_errors <= ErrorsShown) begin
      $display("ERROR in trial %0d at cycle %0d: %s", trial, edge_count - start_edge, text);
    end
    if (first_failure == "") begin
      first_failure = $sformatf("trial %0d (%s), cycle %0d: %s", trial, trial_label, edge_count - start_edge, text);
    end
  endtask

  // ==========================================================
  // Monitor
  // ==========================================================

  always @(posedge clk) begin : monitor
    logic [81:0] got;
    logic [81:0] want;

    edge_count++;

    // ports closed while any reset stage holds
    if (edge_count >= quiet_from && edge_count <= quiet_until) begin
      if (s_axis_tready !== 1'b0) fail_trial("s_axis_tready is not 0 while reset is in effect");
      if (m_axis_tvalid !== 1'b0) fail_trial("m_axis_tvalid is not 0 while reset is in effect");
    end

    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      in_taken = 1'b1;
      if (first_in_edge == Never) first_in_edge = edge_count;
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      if (first_out_edge == Never) first_out_edge = edge_count;
      if (out_next >= out_beats()) begin
        fail_trial($sformatf("extra output beat %0d of case %s", out_next, case_name()));
      end else begin
        want = out_beat(out_next);
        if (got !== want) begin
          fail_trial($sformatf("case %s, beat %0d: got last %b user %b data %h, expected last %b user %b data %h",
                               case_name(), out_next, got[81], got[80], got[79:0],
                               want[81], want[80], want[79:0]));
        end
      end
      out_next++;
    end
  end

  // ==========================================================
  // Input driver
  // ==========================================================

  // The whole sequence runs in one process, one falling edge a step, so the stream switch never races the driver.
  task automatic step();
    @(negedge clk);
    if (in_taken) begin
      in_taken = 1'b0;
      in_next++;
    end
    if (in_enable && in_next < in_beats()) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= in_beat(in_next);
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  endtask

  task automatic play(input bit restart);
    playing_restart = restart;
    in_next         = 0;
    out_next        = 0;
    in_taken        = 1'b0;
    in_enable       = 1'b1;
  endtask

  // ==========================================================
  // Trial
  // ==========================================================

  function automatic string trigger_name(input bit after_output);
    if (after_output) return "output";
    return "input";
  endfunction

  // rst_n is driven on a falling edge, so the port register samples it low at exactly length edges. The restart
  // stream replaces the workload two edges into the reset, once no workload beat can still be taken.
  task automatic run_trial(input int length, input bit after_output, input int delay);
    longint trigger_edge;
    longint reset_edge;
    longint release_edge;
    bit     reached;

    trial++;
    trial_errors = 0;
    trial_label  = $sformatf("reset of %0d cycles, %0d cycles after the first %s beat", length, delay,
                             trigger_name(after_output));

    // power-on reset
    rst_n          <= 1'b0;
    quiet_from     = Never;
    quiet_until    = Never;
    first_in_edge  = Never;
    first_out_edge = Never;
    play(1'b0);
    repeat (PowerOnCycles) step();
    rst_n      <= 1'b1;
    start_edge = edge_count;

    // workload up to the trigger
    reached = 1'b0;
    while (!reached && edge_count - start_edge < TriggerLimit) begin
      step();
      trigger_edge = after_output ? first_out_edge : first_in_edge;
      reached      = trigger_edge != Never && edge_count >= trigger_edge + longint'(delay);
    end
    if (!reached) begin
      fail_trial("trigger not reached");
      return;
    end

    // short reset
    rst_n       <= 1'b0;
    reset_edge  = edge_count;
    quiet_from  = reset_edge + 2;
    quiet_until = Never;
    $display("trial %0d: %s, at cycle %0d (%0.1f ns) with %0d input and %0d output beats taken", trial,
             trial_label, reset_edge - start_edge, $realtime, in_next + int'(in_taken), out_next);
    repeat (SwitchCycles) step();
    play(1'b1);
    repeat (length - SwitchCycles) step();
    rst_n        <= 1'b1;
    release_edge = edge_count;
    quiet_until  = release_edge + 3;

    // restart case
    while ((in_next < in_beats() || out_next < out_beats()) && edge_count - release_edge < RestartLimit) step();
    if (out_next < out_beats() || in_next < in_beats()) begin
      fail_trial($sformatf("restart timed out after %0d cycles with %0d of %0d input and %0d of %0d output beats",
                           RestartLimit, in_next, in_beats(), out_next, out_beats()));
    end
    in_enable = 1'b0;

    // idle, with no further beat
    repeat (IdleWait) begin
      if (status_idle === 1'b1) break;
      step();
    end
    if (status_idle !== 1'b1) fail_trial($sformatf("status_idle not back to 1 within %0d cycles", IdleWait));
    repeat (IdleHold) step();
  endtask

  // ==========================================================
  // Sweep
  // ==========================================================

  initial begin : main
    int  only_length;
    int  total_trials;
    int  total_failed;
    int  length_trials;
    int  length_failed;
    bit  loaded;

    workload_in[0]  = '0;
    workload_out[0] = '0;
    restart_in[0]   = '0;
    restart_out[0]  = '0;
    $readmemh("tests/cases/workload/in.hex", workload_in);
    $readmemh("tests/cases/workload/out.hex", workload_out);
    $readmemh("tests/cases/restart/in.hex", restart_in);
    $readmemh("tests/cases/restart/out.hex", restart_out);
    workload_in_beats  = int'(workload_in[0]);
    workload_out_beats = int'(workload_out[0]);
    restart_in_beats   = int'(restart_in[0]);
    restart_out_beats  = int'(restart_out[0]);
    loaded = !case_bad("workload", workload_in_beats, workload_out_beats,
                       $isunknown(workload_in[0]) || $isunknown(workload_out[0])
                       || $isunknown(workload_in[workload_in_beats]) || $isunknown(workload_out[workload_out_beats]));
    loaded &= !case_bad("restart", restart_in_beats, restart_out_beats,
                        $isunknown(restart_in[0]) || $isunknown(restart_out[0])
                        || $isunknown(restart_in[restart_in_beats]) || $isunknown(restart_out[restart_out_beats]));

    only_length = 0;
    void'($value$plusargs("length=%d", only_length));
    $display("reset sweep: %0d input triggers from %0d, %0d output triggers from %0d, reset lengths %0d to %0d%s",
             InputCount, InputFirst, OutputCount, OutputFirst, ShortestReset, LongestReset,
             only_length != 0 ? $sformatf(", only %0d", only_length) : "");

    total_trials = 0;
    total_failed = 0;
    if (loaded) begin
      for (int length = ShortestReset; length <= LongestReset; length++) begin
        if (only_length != 0 && length != only_length) continue;
        length_trials = 0;
        length_failed = 0;
        first_failure = "";
        for (int kind = 0; kind < 2; kind++) begin
          for (int index = 0; index < (kind == 1 ? OutputCount : InputCount); index++) begin
            run_trial(length, kind == 1, (kind == 1 ? OutputFirst : InputFirst) + index);
            length_trials++;
            if (trial_errors != 0) length_failed++;
          end
        end
        $display("LENGTH %0d: %0d trials, %0d failed, first failure %s", length, length_trials, length_failed,
                 first_failure == "" ? "none" : first_failure);
        total_trials += length_trials;
        total_failed += length_failed;
      end
    end

    $display("reset sweep: %0d trials, %0d failed", total_trials, total_failed);
    if (loaded && total_trials > 0 && total_failed == 0) begin
      $display("RESET SWEEP PASS");
    end else begin
      $display("RESET SWEEP FAIL");
    end
    $finish;
  end

endmodule
