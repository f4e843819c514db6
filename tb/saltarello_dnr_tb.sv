// ============================================================
// saltarello_dnr_tb.sv
// Self-checking top-level testbench of saltarello_dnr
// ============================================================

`timescale 1ns / 1ps

module saltarello_dnr_tb;

  // ==========================================================
  // Limits
  // ==========================================================

  localparam int     MaxInBeats    = 65536;
  localparam int     MaxOutBeats   = 8192;
  localparam int     InfoWords     = 64;
  localparam int     TileBeats     = 128;
  localparam longint StallCycles   = 20000;
  localparam int     IdleWait      = 5000;
  localparam int     IdleHold      = 64;
  localparam int     ResetCycles   = 8;
  localparam longint IdleLag       = 3;
  localparam longint IdleAfterOut  = 1;
  localparam longint IdleAfterIn   = 2;
  localparam longint IdleFallIn    = 1;
  localparam int     IdleResetFall = 4;
  localparam int     IdleResetRise = 260;
  localparam longint ErrorLag      = 2;
  localparam int     PauseIdle     = 16;
  localparam int     MaxChanges    = 4096;
  localparam int     ErrorsShown   = 20;
  localparam int     ErrorsToStop  = 50;
  localparam real    MinRate       = 0.335;
  localparam longint Never         = 64'd1 << 60;

  // ==========================================================
  // Clock
  // ==========================================================

  logic clk = 1'b0;
  real  period_ns = 0.889;

  initial begin : clock
    real high_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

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
  logic         m_axis_tready = 1'b0;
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
  // Run state
  // ==========================================================

  string  test_name  = "smoke";
  string  cases_dir  = "tests/cases";
  int     seed       = 1;
  int     errors     = 0;
  bit     finishing  = 1'b0;
  longint edge_count = 0;
  longint run_start_edge = 0;

  // A simulator may run the calling process on after $finish, so every message goes through note.
  task automatic note(input string text);
    if (!finishing) $display("%s", text);
  endtask

  task automatic finish_run();
    if (finishing) return;
    note($sformatf("FIGURE cycles %0d", edge_count - run_start_edge));
    note($sformatf("errors %0d", errors));
    finishing = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail_check(input string text);
    if (finishing) return;
    errors++;
    if (errors <= ErrorsShown) begin
      note($sformatf("ERROR at %0.3f ns, cycle %0d: %s", $realtime, edge_count, text));
    end
    if (errors >= ErrorsToStop) begin
      note("too many errors, run stopped");
      finish_run();
    end
  endtask

  // xorshift32, one state for each driver, so a seed repeats exactly in every simulator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;

    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  logic [31:0] input_random = 32'h1;
  logic [31:0] ready_random = 32'h2;

  function automatic int input_below(input int limit);
    input_random = next_random(input_random);
    return int'(input_random % limit);
  endfunction

  function automatic int ready_below(input int limit);
    ready_random = next_random(ready_random);
    return int'(ready_random % limit);
  endfunction

  // ==========================================================
  // Case data
  // ==========================================================

  logic [131:0] in_mem   [MaxInBeats + 1];
  logic [83:0]  out_mem  [MaxOutBeats + 1];
  logic [31:0]  info_mem [InfoWords];

  string  case_name = "";
  int     in_beats  = 0;
  int     out_beats = 0;
  logic   expect_error;
  int     expect_tiles;
  int     second_stripe_beat;
  int     expect_clears;
  bit     tiles_optional = 1'b0;
  bit     case_active = 1'b0;
  longint case_start_edge;
  longint case_limit;

  task automatic load_case(input string name);
    string folder;

    folder = {cases_dir, "/", name};
    in_mem[0] = '0;
    out_mem[0] = '0;
    foreach (info_mem[i]) info_mem[i] = '0;
    $readmemh({folder, "/in.hex"}, in_mem);
    $readmemh({folder, "/out.hex"}, out_mem);
    $readmemh({folder, "/info.hex"}, info_mem);

    case_name          = name;
    in_beats           = int'(in_mem[0]);
    out_beats          = int'(out_mem[0]);
    expect_error       = info_mem[0][0];
    expect_tiles       = int'(info_mem[1]);
    second_stripe_beat = int'(info_mem[2]);
    expect_clears      = int'(info_mem[3]);

    if (in_beats <= 0 || in_beats > MaxInBeats || $isunknown(in_mem[0])) begin
      fail_check($sformatf("case %s: %s/in.hex is missing or its beat count is out of range", name, folder));
      finish_run();
    end
    if (out_beats > MaxOutBeats || $isunknown(out_mem[0]) || $isunknown(info_mem[1])) begin
      fail_check($sformatf("case %s: out.hex or info.hex is missing or unreadable", name));
      finish_run();
    end
    if (out_beats % TileBeats != 0 || out_beats / TileBeats != expect_tiles
        || (expect_tiles == 0 && !tiles_optional)) begin
      fail_check($sformatf("case %s: out.hex has %0d beats for %0d tiles", name, out_beats, expect_tiles));
    end
    if ($isunknown(in_mem[in_beats]) || $isunknown(out_mem[out_beats])) begin
      fail_check($sformatf("case %s: a case file is shorter than its count", name));
    end

    note($sformatf("case %s: %0d input beats, %0d output beats, %0d tiles, status_error %0d and %0d clears expected",
             name, in_beats, out_beats, expect_tiles, expect_error, expect_clears));
  endtask

  // ==========================================================
  // Input driver
  // ==========================================================

  // Beats are driven on the falling edge, clear of the sampling edge. A beat with bit 131 set in in.hex is offered
  // only once status_idle has been 1 for PauseIdle cycles, so that no earlier beat waits in the skid buffer.
  bit in_enable      = 1'b0;
  int in_next        = 0;
  bit in_offer       = 1'b0;
  bit in_taken       = 1'b0;
  int in_gap_percent = 0;
  int in_burst_odds  = 0;
  int in_hold        = 0;
  int idle_run       = 0;

  always @(negedge clk) begin : input_driver
    if (in_taken) begin
      in_taken = 1'b0;
      in_next++;
      in_offer = 1'b0;
      idle_run = 0;
    end else begin
      idle_run = (status_idle === 1'b1) ? idle_run + 1 : 0;
    end

    if (!in_enable || in_next >= in_beats) begin
      in_offer = 1'b0;
    end else if (!in_offer) begin
      if (in_mem[in_next + 1][131] && idle_run < PauseIdle) begin
        in_offer = 1'b0;
      end else if (in_hold > 0) begin
        in_hold--;
      end else if (in_burst_odds > 0 && input_below(in_burst_odds) == 0) begin
        in_hold = 20 + input_below(200);
      end else begin
        in_offer = input_below(100) >= in_gap_percent;
      end
    end

    s_axis_tvalid <= in_offer;
    if (in_offer) begin
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= in_mem[in_next + 1][130:0];
    end
  end

  // ==========================================================
  // Output ready driver
  // ==========================================================

  int out_ready_percent = 100;
  int out_stall_odds    = 0;
  int out_stall_longest = 0;
  int out_hold          = 0;

  always @(negedge clk) begin : ready_driver
    if (out_hold > 0) begin
      out_hold--;
      m_axis_tready <= 1'b0;
    end else if (out_stall_odds > 0 && ready_below(out_stall_odds) == 0) begin
      out_hold = 1 + ready_below(out_stall_longest);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= ready_below(100) < out_ready_percent;
    end
  end

  // ==========================================================
  // Reset control
  // ==========================================================

  // The port register takes rst_n one edge after it is driven and the last reset stage two edges later. No
  // handshake may complete while any stage holds reset, and a beat offered in the cycle after the last stage
  // releases must be taken at the next edge. Runs other than the reset tests allow that beat one more cycle.
  longint reset_assert_edge  = 0;
  longint reset_release_edge = Never;
  bit     reset_strict       = 1'b0;
  bit     release_taken      = 1'b0;

  function automatic bit reset_quiet(input longint at_edge);
    return at_edge >= reset_assert_edge + 2 && at_edge <= reset_release_edge + 3;
  endfunction

  // called on a falling edge
  task automatic drive_reset(input bit level);
    rst_n <= level;
    if (!level) begin
      reset_assert_edge  = edge_count;
      reset_release_edge = Never;
    end else begin
      reset_release_edge = edge_count;
      release_taken      = 1'b0;
    end
  endtask

  // ==========================================================
  // Stimulus tracking
  // ==========================================================

  int           packet_beat;
  logic [1:0]   packet_type;
  int           packet_length;
  int           prelude_start;
  logic [127:0] config_first;
  int           config_width;
  bit           stripe_open;
  int           stripe_width;
  int           stripe_tiles;
  int           stripe_groups;
  int           stripes_seen;
  int           tiles_in;
  int           tiles_out;
  bit           bad_seen;
  longint       bad_edge;
  string        bad_reason;
  bit           case_error;
  int           case_clears;
  bit           beat_exact;
  int           in_count;
  int           out_next;

  function automatic int group_count(input int width);
    return (32 * width + 27) / 12 + 1;
  endfunction

  function automatic int last_group(input int tile);
    return (32 * tile + 59) / 12;
  endfunction

  task automatic clear_tracking();
    packet_beat   = 0;
    packet_type   = 2'd0;
    packet_length = 0;
    prelude_start = 0;
    config_first  = '0;
    config_width  = 120;
    stripe_open   = 1'b0;
    stripe_width  = 120;
    stripe_tiles  = 0;
    stripe_groups = 0;
    stripes_seen  = 0;
    tiles_in      = 0;
    tiles_out     = 0;
    bad_seen      = 1'b0;
    bad_edge      = 0;
    bad_reason    = "";
    case_error    = 1'b0;
    case_clears   = 0;
    in_count      = 0;
    out_next      = 0;
  endtask

  // ==========================================================
  // Expected status_error
  // ==========================================================

  // The changes of status_error that the input stream implies since the last reset, in stream order: a rise with
  // the first malformed item while the flag is expected at 0, a fall with each configuration packet that takes
  // effect with clear_error at 1 while it is expected at 1 (interface section 4). A change shows no earlier than
  // edge 1 after the edge at which its beat was taken, and it is exact, due at edge 1, when its beat is a
  // configuration or reserved beat and only such beats were taken since the block was last seen idle, so that no
  // earlier beat can wait in the skid buffer.
  bit     change_rise  [MaxChanges];
  longint change_edge  [MaxChanges];
  bit     change_exact [MaxChanges];
  int     changes_due   = 0;
  int     changes_seen  = 0;
  bit     error_implied = 1'b0;
  bit     error_seen    = 1'b0;
  bit     front_clear   = 1'b1;
  bit     show_changes  = 1'b0;
  longint data_edge     = -Never;
  longint last_in_edge  = -Never;

  function automatic string change_verb(input bit rise, input bit past);
    if (rise && past) return "rose";
    if (rise) return "rise";
    if (past) return "fell";
    return "fall";
  endfunction

  function automatic string change_beat(input bit rise);
    if (rise) return "malformed beat";
    return "clearing packet's last beat";
  endfunction

  task automatic clear_changes();
    changes_due   = 0;
    changes_seen  = 0;
    error_implied = 1'b0;
    error_seen    = 1'b0;
    front_clear   = 1'b1;
  endtask

  // after a miss, the expectation goes on from the value at the port, so that one fault gives one message
  task automatic follow_port();
    changes_seen  = changes_due;
    error_implied = status_error === 1'b1;
    error_seen    = error_implied;
  endtask

  task automatic add_change(input bit rise, input bit exact);
    if (changes_due >= MaxChanges) begin
      fail_check("too many changes of status_error for the bench");
      return;
    end
    change_rise[changes_due]  = rise;
    change_edge[changes_due]  = edge_count;
    change_exact[changes_due] = exact;
    changes_due++;
    error_implied = rise;
  endtask

  // a malformed item; exact for items that a configuration or reserved beat completes
  task automatic mark_bad(input string reason, input bit exact = 1'b0);
    if (!bad_seen) begin
      bad_seen   = 1'b1;
      bad_edge   = edge_count;
      bad_reason = $sformatf("%s at input beat %0d", reason, in_count);
    end
    case_error = 1'b1;
    if (!error_implied) add_change(1'b1, exact && beat_exact);
  endtask

  // a configuration packet that takes effect with clear_error at 1
  task automatic mark_clear();
    if (case_error) case_clears++;
    case_error = 1'b0;
    if (error_implied) add_change(1'b0, beat_exact);
  endtask

  task automatic order_check(input bit condition, input string text);
    assert (condition)
    else fail_check($sformatf("case %s, input beat %0d breaks the packet order: %s", case_name, in_count, text));
  endtask

  function automatic bit vector_bad(input logic [63:0] record);
    int vx [3];
    int vy [3];

    vx[0] = int'($signed(record[4:0]));
    vy[0] = int'($signed(record[11:8]));
    vx[1] = int'($signed(record[20:16]));
    vy[1] = int'($signed(record[27:24]));
    vx[2] = int'($signed(record[36:32]));
    vy[2] = int'($signed(record[43:40]));
    foreach (vx[f]) begin
      if (vx[f] < -8 || vx[f] > 8 || vy[f] < -3 || vy[f] > 3) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic start_tile();
    if (!stripe_open || stripe_tiles == stripe_width) begin
      if (stripe_open) begin
        order_check(stripe_groups == group_count(stripe_width),
                    $sformatf("stripe ended after %0d of %0d groups", stripe_groups, group_count(stripe_width)));
      end
      stripe_open   = 1'b1;
      stripe_width  = config_width;
      stripe_tiles  = 0;
      stripe_groups = 0;
      stripes_seen++;
      if (stripes_seen == 2 && second_stripe_beat != 0) begin
        assert (second_stripe_beat >= prelude_start && second_stripe_beat <= in_count)
        else fail_check($sformatf("case %s: second stripe starts at beat %0d, info.hex gives %0d",
                                  case_name, in_count, second_stripe_beat));
      end
    end else begin
      order_check(stripe_groups == last_group(stripe_tiles - 1) + 1,
                  $sformatf("records of tile %0d follow only %0d groups", stripe_tiles, stripe_groups));
    end
    packet_length = (stripe_tiles == 0) ? 46 : 38;
    stripe_tiles++;
    tiles_in++;
  endtask

  task automatic track_beat(input logic [1:0] tuser, input logic tlast, input logic [127:0] tdata);
    int records;

    if (packet_beat == 0) begin
      packet_type  = tuser;
      case (tuser)
        2'd0: begin
          order_check(stripe_open && stripe_tiles > 0, "sample group before any record packet");
          order_check(stripe_groups <= last_group(stripe_tiles - 1),
                      $sformatf("group %0d sent before the records of the tile that reads it", stripe_groups));
          order_check(stripe_groups < group_count(stripe_width),
                      $sformatf("group %0d beyond the stripe of width %0d", stripe_groups, stripe_width));
          stripe_groups++;
          packet_length = 200;
        end
        2'd1: start_tile();
        2'd2: packet_length = 2;
        default: begin
          packet_length = 1;
          mark_bad("reserved packet", 1'b1);
        end
      endcase
    end else begin
      order_check(tuser == packet_type, "TUSER changed within a packet");
    end

    if (packet_type != 2'd3) begin
      if (tlast && packet_beat < packet_length - 1) begin
        mark_bad("short packet", packet_type == 2'd2);
        if (packet_type != 2'd2) begin
          fill_until   = edge_count + longint'(packet_length - 1 - packet_beat);
          fill_accepts = 0;
        end
      end else if (!tlast && packet_beat == packet_length - 1) begin
        mark_bad("long packet", packet_type == 2'd2);
      end
    end

    if (packet_type == 2'd1 && packet_beat < packet_length) begin
      records = (packet_length == 46) ? 91 : 76;
      if (vector_bad(tdata[63:0])) mark_bad("vector out of range");
      if (2 * packet_beat + 1 < records && vector_bad(tdata[127:64])) mark_bad("vector out of range");
    end

    if (packet_type == 2'd2) begin
      if (packet_beat == 0) begin
        config_first = tdata;
        if (tdata[7:0] == 8'd0 || tdata[15:8] == 8'd0) mark_bad("configuration of zero size");
      end
      if (packet_beat == 1 && tlast && config_first[7:0] != 8'd0 && config_first[15:8] != 8'd0) begin
        config_width = int'(config_first[7:0]);
        if (tdata[32]) mark_clear();
      end
    end

    if (tlast && packet_type < 2'd2) prelude_start = in_count + 1;
    packet_beat = tlast ? 0 : packet_beat + 1;
    in_count++;
  endtask

  // ==========================================================
  // Monitor
  // ==========================================================

  bit           stall_seen     = 1'b0;
  longint       fill_until     = 0;
  bit           sent_seen      = 1'b0;
  logic [81:0]  sent_beat;
  int           fill_accepts   = 0;
  logic [81:0]  stall_beat;
  longint       busy_since     = Never;
  longint       last_out_edge  = 0;
  longint       taken_in_edge  = -Never;
  longint       taken_out_edge = -Never;
  longint       idle_rise_edge = Never;
  longint       idle_fall_edge = Never;
  string        idle_rise_rule = "";
  longint       window_start_edge;
  longint       window_end_edge;
  realtime      window_start_time;
  realtime      window_end_time;

  always @(posedge clk) begin : monitor
    bit          in_accept;
    bit          out_accept;
    bit          quiet;
    bit          checking;
    bit          busy;
    logic [81:0] got;
    logic [81:0] want;
    int          beat;

    edge_count++;
    in_accept  = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    out_accept = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    quiet      = reset_quiet(edge_count);
    checking   = !quiet && edge_count > reset_assert_edge + 1 && !finishing;
    got        = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    // reset at the ports
    if (quiet) begin
      if (s_axis_tready !== 1'b0) fail_check("s_axis_tready is not 0 while reset is in effect");
      if (m_axis_tvalid !== 1'b0) fail_check("m_axis_tvalid is not 0 while reset is in effect");
      stall_seen     = 1'b0;
      busy_since     = Never;
      clear_changes();
      data_edge      = -Never;
      last_in_edge   = -Never;
      taken_in_edge  = -Never;
      taken_out_edge = -Never;
      idle_fall_edge = Never;
      idle_rise_edge = (reset_release_edge == Never) ? Never : reset_release_edge + IdleResetRise + 1;
      idle_rise_rule = "after reset";
    end
    if (reset_release_edge != Never && !release_taken) begin
      if (in_accept && edge_count > reset_release_edge + 3) begin
        release_taken = 1'b1;
      end else if (edge_count == reset_release_edge + (reset_strict ? 4 : 5) && s_axis_tvalid === 1'b1) begin
        fail_check("the beat offered in the first cycle after reset was not accepted");
        release_taken = 1'b1;
      end
    end

    if (checking) begin
      // unknown values after reset
      if ($isunknown({s_axis_tready, m_axis_tvalid, status_error, status_idle})) begin
        fail_check("an output port is unknown");
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(got)) begin
        fail_check("an output beat is unknown");
      end

      // idle output holds the last beat sent
      if (sent_seen && m_axis_tvalid === 1'b0 && got !== sent_beat) begin
        fail_check("the output stream ports changed while m_axis_tvalid was 0");
      end

      // output beat holds while stalled
      if (stall_seen && (m_axis_tvalid !== 1'b1 || got !== stall_beat)) begin
        fail_check("output beat changed or was withdrawn before it was taken");
      end

      // status_error makes the changes that the stream implies, in order, each no earlier than edge 1 after its
      // beat and an exact one at that edge
      if (status_error !== error_seen) begin
        if (changes_seen < changes_due && status_error === change_rise[changes_seen]
            && edge_count >= change_edge[changes_seen] + ErrorLag) begin
          if (show_changes) begin
            note($sformatf("status_error %s at edge %0d after the %s taken at cycle %0d, %0d tiles in flight",
                           change_verb(status_error, 1'b1), edge_count - 1 - change_edge[changes_seen],
                           change_beat(status_error), change_edge[changes_seen], tiles_in - tiles_out));
          end
          changes_seen++;
        end else if (status_error === 1'b1) begin
          fail_check("status_error rose before any malformed input was accepted since the last reset or clear");
          follow_port();
        end else begin
          fail_check("status_error fell without a reset or a configuration packet that clears it");
          follow_port();
        end
        error_seen = status_error;
      end else if (changes_seen < changes_due && change_exact[changes_seen]
                   && edge_count >= change_edge[changes_seen] + ErrorLag) begin
        fail_check($sformatf("status_error did not %s at edge 1 after the %s taken at cycle %0d (interface section 4)",
                             change_verb(change_rise[changes_seen], 1'b0), change_beat(change_rise[changes_seen]),
                             change_edge[changes_seen]));
        follow_port();
      end
      if (status_idle === 1'b1 && edge_count >= last_in_edge + ErrorLag && changes_seen < changes_due) begin
        fail_check($sformatf("status_error is %b with the block idle, after %0d of the %0d changes that the input %s",
                             status_error, changes_seen, changes_due, "implies"));
        follow_port();
      end
      if (m_axis_tvalid === 1'b1 && status_idle !== 1'b0) begin
        fail_check("status_idle is 1 while an output beat is valid");
      end
      if (edge_count >= busy_since + IdleLag && status_idle !== 1'b0) begin
        fail_check($sformatf("status_idle is 1 with %0d tiles outstanding and %0d beats of a packet received",
                             tiles_in - tiles_out, packet_beat));
      end

      // exact edges of status_idle, read one edge after the edge that launches them
      if (edge_count == idle_rise_edge - 1 && status_idle !== 1'b0) begin
        fail_check("status_idle rose one cycle before its edge (interface section 4)");
      end
      if (edge_count == idle_rise_edge && status_idle !== 1'b1) begin
        fail_check($sformatf("status_idle did not rise at the edge due %s (interface section 4)", idle_rise_rule));
      end
      if (edge_count == idle_fall_edge && status_idle !== 1'b0) begin
        fail_check("status_idle did not fall at the edge after the first input beat (interface section 4)");
      end
    end
    if (edge_count >= idle_rise_edge) idle_rise_edge = Never;
    if (edge_count >= idle_fall_edge) idle_fall_edge = Never;
    stall_seen = checking && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    if (quiet) begin
      sent_seen = 1'b0;
    end else if (out_accept) begin
      sent_seen = 1'b1;
      sent_beat = got;
    end
    stall_beat = got;

    // output beats
    if (out_accept && !finishing) begin
      beat = out_next;
      if (!case_active || beat >= out_beats) begin
        fail_check($sformatf("extra output beat %0d (case %s has %0d)", beat, case_name, out_beats));
      end else begin
        want = out_mem[beat + 1][81:0];
        if (got !== want) begin
          fail_check($sformatf("case %s, tile %0d, row %0d, columns %0d to %0d: got last %b user %b data %h, expected last %b user %b data %h",
                               case_name, beat / TileBeats, (beat % TileBeats) / 4, 8 * (beat % 4),
                               8 * (beat % 4) + 7, got[81], got[80], got[79:0], want[81], want[80], want[79:0]));
        end
      end
      out_next++;
      last_out_edge = edge_count;
      if (m_axis_tlast === 1'b1) begin
        tiles_out++;
        if (tiles_out == 1) begin
          window_start_edge = edge_count;
          window_start_time = $realtime;
        end
      end
      window_end_edge = edge_count;
      window_end_time = $realtime;
    end

    // input held off during zero completion, beyond the two beats of the skid buffer
    if (in_accept && edge_count <= fill_until) begin
      fill_accepts++;
      if (fill_accepts > 1) fail_check("a beat was accepted while a short packet was completed with zeros");
    end

    // input beats; the block takes configuration and reserved beats at once (status_idle rises at edge 2 after
    // them, interface section 4), so while only such beats follow an idle block none waits in the skid buffer
    if (checking && status_idle === 1'b1 && edge_count >= data_edge + 3) front_clear = 1'b1;
    if (in_accept) begin
      in_taken   = 1'b1;
      beat_exact = front_clear && s_axis_tuser[1] === 1'b1;
      if (s_axis_tuser[1] !== 1'b1) begin
        front_clear = 1'b0;
        data_edge   = edge_count;
      end
      last_in_edge = edge_count;
      if (case_active && !finishing) begin
        track_beat(s_axis_tuser, s_axis_tlast, s_axis_tdata);
      end
    end

    // the edge that status_idle rises at once nothing is held
    if (in_accept && !quiet) begin
      if (status_idle === 1'b1) idle_fall_edge = edge_count + IdleFallIn + 1;
      taken_in_edge = edge_count;
    end
    if (out_accept && !quiet) taken_out_edge = edge_count;
    if ((in_accept || out_accept) && !quiet) begin
      if (case_active && !finishing && tiles_in == tiles_out && packet_beat == 0 && edge_count > fill_until) begin
        idle_rise_edge = reset_release_edge + IdleResetRise;
        idle_rise_rule = "after reset";
        if (taken_out_edge + IdleAfterOut > idle_rise_edge) begin
          idle_rise_edge = taken_out_edge + IdleAfterOut;
          idle_rise_rule = "after the last output beat";
        end
        if (taken_in_edge + IdleAfterIn > idle_rise_edge) begin
          idle_rise_edge = taken_in_edge + IdleAfterIn;
          idle_rise_rule = "after the last input beat";
        end
        idle_rise_edge++;
      end else begin
        idle_rise_edge = Never;
      end
    end

    busy = case_active && ((packet_beat != 0 && packet_type != 2'd3) || tiles_in > tiles_out);
    if (!busy || quiet) begin
      busy_since = Never;
    end else if (busy_since == Never) begin
      busy_since = edge_count;
    end

    // watchdog
    if (case_active && !finishing) begin
      if (edge_count - last_out_edge > StallCycles && out_next < out_beats) begin
        fail_check($sformatf("no output beat for %0d cycles (%0d of %0d beats out, %0d of %0d beats in)",
                             StallCycles, out_next, out_beats, in_count, in_beats));
        finish_run();
      end
      if (edge_count - case_start_edge > case_limit) begin
        fail_check($sformatf("case %s exceeded its limit of %0d cycles", case_name, case_limit));
        finish_run();
      end
    end
  end

  // ==========================================================
  // Sequences
  // ==========================================================

  // streams a loaded case from its first beat
  task automatic start_case(input int cycles_per_tile);
    clear_tracking();
    in_next         = 0;
    in_offer        = !in_mem[1][131];
    in_enable       = 1'b1;
    case_active     = 1'b1;
    case_start_edge = edge_count;
    last_out_edge   = edge_count;
    case_limit      = 20000 + longint'(cycles_per_tile) * expect_tiles + 4 * in_beats;
  endtask

  task automatic finish_case();
    int waited;

    while (in_next < in_beats || out_next < out_beats) @(negedge clk);

    waited = 0;
    while (status_idle !== 1'b1 && waited < IdleWait) begin
      @(negedge clk);
      waited++;
    end
    if (status_idle !== 1'b1) begin
      fail_check($sformatf("case %s: status_idle did not return to 1 within %0d cycles", case_name, IdleWait));
    end
    repeat (IdleHold) begin
      @(negedge clk);
      if (status_idle !== 1'b1) fail_check($sformatf("case %s: status_idle fell with no traffic", case_name));
    end

    if (status_error !== expect_error) begin
      fail_check($sformatf("case %s: status_error is %b, expected %b", case_name, status_error, expect_error));
    end
    if (case_error != expect_error) begin
      fail_check($sformatf("case %s: info.hex expects status_error %b but the input stream implies %b %s",
                           case_name, expect_error, case_error, bad_reason));
    end
    if (case_clears != expect_clears) begin
      fail_check($sformatf("case %s: info.hex gives %0d clears but the input stream implies %0d",
                           case_name, expect_clears, case_clears));
    end
    if (changes_seen != changes_due) begin
      fail_check($sformatf("case %s: status_error made %0d of the %0d changes that the input stream implies",
                           case_name, changes_seen, changes_due));
    end
    if (tiles_in != expect_tiles) begin
      fail_check($sformatf("case %s: %0d record packets sent, info.hex gives %0d tiles",
                           case_name, tiles_in, expect_tiles));
    end
    if (out_next != out_beats) begin
      fail_check($sformatf("case %s: %0d output beats, expected %0d", case_name, out_next, out_beats));
    end
    note($sformatf("case %s done: %0d output beats in %0d cycles, status_error %b after %0d changes, %0d clears %s",
             case_name, out_next, edge_count - case_start_edge, status_error, changes_seen, case_clears, bad_reason));
    case_active = 1'b0;
    in_enable   = 1'b0;
  endtask

  // first reset, with the case's first beat offered across the release
  task automatic power_on(input string name, input int cycles_per_tile);
    reset_assert_edge = 0;
    load_case(name);
    start_case(cycles_per_tile);
    repeat (ResetCycles) @(negedge clk);
    drive_reset(1'b1);
    run_start_edge  = edge_count;
    case_start_edge = edge_count;
    last_out_edge   = edge_count;
  endtask

  task automatic run_case(input string name, input int cycles_per_tile);
    power_on(name, cycles_per_tile);
    finish_case();
  endtask

  task automatic report_rate();
    real samples;
    real rate;

    if (tiles_out < 2 || window_end_edge <= window_start_edge) begin
      fail_check("workload: too few tiles for the throughput window");
      return;
    end
    samples = 8.0 * (out_next - TileBeats);
    rate    = samples / real'(window_end_edge - window_start_edge);
    note($sformatf("throughput window: cycles %0d to %0d, %0d samples", window_start_edge - run_start_edge,
             window_end_edge - run_start_edge, int'(samples)));
    note($sformatf("FIGURE window_start_ns %0.1f", window_start_time));
    note($sformatf("FIGURE window_end_ns %0.1f", window_end_time));
    note($sformatf("FIGURE samples_per_cycle %0.4f", rate));
    if (second_stripe_beat == 0) fail_check("workload: the case has no second stripe in its window");
    if (rate < MinRate) fail_check($sformatf("workload: %0.4f samples a cycle, below %0.3f", rate, MinRate));
  endtask

  task automatic set_backpressure();
    input_random      = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0001);
    ready_random      = 32'h7f4a_7c15 ^ (32'(seed) * 32'h0100_0001);
    in_gap_percent    = 15 + input_below(40);
    in_burst_odds     = 300;
    out_ready_percent = 30 + ready_below(50);
    out_stall_odds    = 3000;
    out_stall_longest = (seed % 2 == 0) ? 6000 : 1500;
    note($sformatf("backpressure: input gaps %0d%%, output ready %0d%%, stalls up to %0d cycles",
             in_gap_percent, out_ready_percent, out_stall_longest));
  endtask

  // low_cycles: edges at which the port register samples rst_n low, 3 (integration notes, section 7) or more
  task automatic reset_in_traffic(input int reset_beat, input int low_cycles, input string next_case);
    while (out_next < reset_beat || m_axis_tvalid !== 1'b1) @(negedge clk);

    // assert with a beat still offered, then offer the next stream before release
    drive_reset(1'b0);
    note($sformatf("reset of %0d cycles at cycle %0d: %0d of %0d input beats and %0d output beats taken, %s %b",
                   low_cycles, edge_count - run_start_edge, in_next, in_beats, out_next, "input ready",
                   s_axis_tready));
    repeat (2) @(negedge clk);
    case_active = 1'b0;
    load_case(next_case);
    start_case(4000);
    repeat (low_cycles - 2) @(negedge clk);
    drive_reset(1'b1);
    case_start_edge = edge_count;
    last_out_edge   = edge_count;
  endtask

  // the shortest reset into the case again, then a longer one at the same point into restart
  task automatic test_reset_mid(input string name, input int reset_beat);
    reset_strict = 1'b1;
    power_on(name, 4000);
    reset_in_traffic(reset_beat, 3, name);
    reset_in_traffic(reset_beat, ResetCycles + 2, "restart");
    finish_case();
  endtask

  // plays the beats placed in in_mem, which hold no tile, into an idle block
  task automatic play_packets(input string name);
    out_beats = 0;
    case_name = name;
    start_case(0);
    while (in_next < in_beats) @(negedge clk);
    repeat (IdleHold) @(negedge clk);
    if (status_idle !== 1'b1) fail_check($sformatf("status_idle is not 1 after the %s packet", name));
    case_active = 1'b0;
    in_enable   = 1'b0;
  endtask

  task automatic test_reset_idle();
    reset_strict = 1'b1;
    run_case("smoke", 4000);

    // configuration packet with the reset values, so idle timing after an input beat is seen alone
    in_mem[0] = 132'd2;
    in_mem[1] = {1'b0, 1'b0, 2'd2, 96'd0, 32'h0000_4478};
    in_mem[2] = {1'b0, 1'b1, 2'd2, 96'd0, 32'h1616_1600};
    in_beats  = 2;
    play_packets("configuration");

    // reset of the idle block with no stream behind it
    drive_reset(1'b0);
    repeat (IdleResetFall - 1) @(negedge clk);
    if (status_idle !== 1'b1) fail_check("status_idle fell before reset reached the logic");
    @(negedge clk);
    if (status_idle !== 1'b0) fail_check($sformatf("status_idle did not fall at edge %0d of the reset", IdleResetFall));
    repeat (ResetCycles) @(negedge clk);
    drive_reset(1'b1);
    repeat (IdleResetRise + IdleHold) @(negedge clk);
    if (status_idle !== 1'b1) fail_check("status_idle is not 1 after a reset with no stream");

    // a reserved packet leaves status_error set for the reset to clear
    in_mem[0] = 132'd1;
    in_mem[1] = {1'b0, 1'b1, 2'd3, 128'd0};
    in_beats  = 1;
    play_packets("reserved");
    if (status_error !== 1'b1) fail_check("a reserved packet did not set status_error");

    drive_reset(1'b0);
    repeat (ResetCycles) @(negedge clk);
    load_case("restart");
    start_case(4000);
    repeat (2) @(negedge clk);
    drive_reset(1'b1);
    case_start_edge = edge_count;
    last_out_edge   = edge_count;
    repeat (8) @(negedge clk);
    if (status_error !== 1'b0) fail_check("status_error was not cleared by reset");
    finish_case();
  endtask

  // a reset with no stream, then a case offered from before the release, so that its first beat is due at edge 4
  task automatic reset_into(input string name, input int cycles_per_tile);
    case_active = 1'b0;
    in_enable   = 1'b0;
    drive_reset(1'b0);
    repeat (ResetCycles) @(negedge clk);
    load_case(name);
    start_case(cycles_per_tile);
    repeat (2) @(negedge clk);
    drive_reset(1'b1);
    if (run_start_edge == 0) run_start_edge = edge_count;
    case_start_edge = edge_count;
    last_out_edge   = edge_count;
  endtask

  // Directed sequences of the error clear (release 1.2), each from a reset. The cases mark with their wait bit the
  // packets offered to an idle block, whose status_error edges the monitor checks exactly.
  task automatic clear_sequence(input string name);
    note($sformatf("sequence %s", name));
    case (name)
      // a clear with no error pending, then a clear after each error source
      "sources", "bit_zero", "race", "dropped", "pairs": begin
        reset_into({"clear_", name}, 4000);
        finish_case();
      end

      // a clear between tiles in flight, with the output ready half of the time
      "in_flight": begin
        out_ready_percent = 50;
        reset_into("clear_in_flight", 8000);
        finish_case();
        out_ready_percent = 100;
      end

      // a reset within a clearing packet, then an error that the packet's second beat must not clear; a
      // clearing packet taken at edge 4 after a reset, then an error and a clear right behind it
      "reset": begin
        reset_into("clear_cut", 4000);
        while (in_next < in_beats) @(negedge clk);
        repeat (IdleHold) @(negedge clk);
        if (status_error !== expect_error) begin
          fail_check($sformatf("case clear_cut: status_error is %b before the reset, expected %b",
                               status_error, expect_error));
        end
        if (case_clears != expect_clears || case_error != expect_error) begin
          fail_check("case clear_cut: the input stream does not agree with info.hex");
        end
        if (status_idle !== 1'b0) fail_check("status_idle is 1 within a configuration packet");
        case_active = 1'b0;
        in_enable   = 1'b0;
        drive_reset(1'b0);
        repeat (ResetCycles) @(negedge clk);
        drive_reset(1'b1);
        repeat (IdleResetRise + IdleHold) @(negedge clk);
        if (status_idle !== 1'b1 || status_error !== 1'b0) begin
          fail_check($sformatf("%s status_idle is %b and status_error %b, expected 1 and 0",
                               "after a reset within a configuration packet", status_idle, status_error));
        end
        load_case("clear_after_cut");
        start_case(4000);
        finish_case();
        reset_into("clear_first", 4000);
        note($sformatf("reset released after cycle %0d", reset_release_edge));
        finish_case();
      end
      default: fail_check($sformatf("unknown sequence %s", name));
    endcase
  endtask

  task automatic test_clear_error(input string only);
    string names [7] = '{"sources", "bit_zero", "race", "dropped", "pairs", "in_flight", "reset"};

    reset_strict   = 1'b1;
    tiles_optional = 1'b1;
    show_changes   = 1'b1;
    foreach (names[i]) begin
      if (only == "" || only == names[i]) clear_sequence(names[i]);
    end
    if (only != "" && !(only inside {names})) fail_check($sformatf("unknown sequence %s", only));
  endtask

  initial begin : main
    string case_override;
    string sequence_name;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    case_override = "";
    void'($value$plusargs("case=%s", case_override));
    sequence_name = "";
    void'($value$plusargs("seq=%s", sequence_name));
    clear_tracking();
    note($sformatf("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "smoke", "workload", "edges", "config_switch", "textured", "malformed", "chroma", "restart": begin
        run_case(case_override != "" ? case_override : test_name, 4000);
        if (test_name == "workload") report_rate();
      end
      "backpressure": begin
        set_backpressure();
        run_case(case_override != "" ? case_override : "workload", 12000);
      end
      "reset_mid":  test_reset_mid(case_override != "" ? case_override : "workload", 192);
      "reset_idle": test_reset_idle();
      "clear_error": test_clear_error(sequence_name);
      default: fail_check($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
