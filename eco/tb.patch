diff --git a/tb/saltarello_dnr_tb.sv b/tb/saltarello_dnr_tb.sv
--- a/tb/saltarello_dnr_tb.sv
+++ b/tb/saltarello_dnr_tb.sv
@@ -25,6 +25,9 @@
   localparam longint IdleFallIn    = 1;
   localparam int     IdleResetFall = 4;
   localparam int     IdleResetRise = 260;
+  localparam longint ErrorLag      = 2;
+  localparam int     PauseIdle     = 16;
+  localparam int     MaxChanges    = 4096;
   localparam int     ErrorsShown   = 20;
   localparam int     ErrorsToStop  = 50;
   localparam real    MinRate       = 0.335;
@@ -167,6 +170,8 @@
   logic   expect_error;
   int     expect_tiles;
   int     second_stripe_beat;
+  int     expect_clears;
+  bit     tiles_optional = 1'b0;
   bit     case_active = 1'b0;
   longint case_start_edge;
   longint case_limit;
@@ -188,6 +193,7 @@
     expect_error       = info_mem[0][0];
     expect_tiles       = int'(info_mem[1]);
     second_stripe_beat = int'(info_mem[2]);
+    expect_clears      = int'(info_mem[3]);
 
     if (in_beats <= 0 || in_beats > MaxInBeats || $isunknown(in_mem[0])) begin
       fail_check($sformatf("case %s: %s/in.hex is missing or its beat count is out of range", name, folder));
@@ -197,22 +203,24 @@
       fail_check($sformatf("case %s: out.hex or info.hex is missing or unreadable", name));
       finish_run();
     end
-    if (out_beats % TileBeats != 0 || out_beats / TileBeats != expect_tiles || expect_tiles == 0) begin
+    if (out_beats % TileBeats != 0 || out_beats / TileBeats != expect_tiles
+        || (expect_tiles == 0 && !tiles_optional)) begin
       fail_check($sformatf("case %s: out.hex has %0d beats for %0d tiles", name, out_beats, expect_tiles));
     end
     if ($isunknown(in_mem[in_beats]) || $isunknown(out_mem[out_beats])) begin
       fail_check($sformatf("case %s: a case file is shorter than its count", name));
     end
 
-    note($sformatf("case %s: %0d input beats, %0d output beats, %0d tiles, status_error %0d expected",
-             name, in_beats, out_beats, expect_tiles, expect_error));
+    note($sformatf("case %s: %0d input beats, %0d output beats, %0d tiles, status_error %0d and %0d clears expected",
+             name, in_beats, out_beats, expect_tiles, expect_error, expect_clears));
   endtask
 
   // ==========================================================
   // Input driver
   // ==========================================================
 
-  // Beats are driven on the falling edge, clear of the sampling edge.
+  // Beats are driven on the falling edge, clear of the sampling edge. A beat with bit 131 set in in.hex is offered
+  // only once status_idle has been 1 for PauseIdle cycles, so that no earlier beat waits in the skid buffer.
   bit in_enable      = 1'b0;
   int in_next        = 0;
   bit in_offer       = 1'b0;
@@ -220,18 +228,24 @@
   int in_gap_percent = 0;
   int in_burst_odds  = 0;
   int in_hold        = 0;
+  int idle_run       = 0;
 
   always @(negedge clk) begin : input_driver
     if (in_taken) begin
       in_taken = 1'b0;
       in_next++;
       in_offer = 1'b0;
+      idle_run = 0;
+    end else begin
+      idle_run = (status_idle === 1'b1) ? idle_run + 1 : 0;
     end
 
     if (!in_enable || in_next >= in_beats) begin
       in_offer = 1'b0;
     end else if (!in_offer) begin
-      if (in_hold > 0) begin
+      if (in_mem[in_next + 1][131] && idle_run < PauseIdle) begin
+        in_offer = 1'b0;
+      end else if (in_hold > 0) begin
         in_hold--;
       end else if (in_burst_odds > 0 && input_below(in_burst_odds) == 0) begin
         in_hold = 20 + input_below(200);
@@ -315,6 +329,9 @@
   bit           bad_seen;
   longint       bad_edge;
   string        bad_reason;
+  bit           case_error;
+  int           case_clears;
+  bit           beat_exact;
   int           in_count;
   int           out_next;
 
@@ -343,16 +360,89 @@
     bad_seen      = 1'b0;
     bad_edge      = 0;
     bad_reason    = "";
+    case_error    = 1'b0;
+    case_clears   = 0;
     in_count      = 0;
     out_next      = 0;
   endtask
 
-  task automatic mark_bad(input string reason);
+  // ==========================================================
+  // Expected status_error
+  // ==========================================================
+
+  // The changes of status_error that the input stream implies since the last reset, in stream order: a rise with
+  // the first malformed item while the flag is expected at 0, a fall with each configuration packet that takes
+  // effect with clear_error at 1 while it is expected at 1 (interface section 4). A change shows no earlier than
+  // edge 1 after the edge at which its beat was taken, and it is exact, due at edge 1, when its beat is a
+  // configuration or reserved beat and only such beats were taken since the block was last seen idle, so that no
+  // earlier beat can wait in the skid buffer.
+  bit     change_rise  [MaxChanges];
+  longint change_edge  [MaxChanges];
+  bit     change_exact [MaxChanges];
+  int     changes_due   = 0;
+  int     changes_seen  = 0;
+  bit     error_implied = 1'b0;
+  bit     error_seen    = 1'b0;
+  bit     front_clear   = 1'b1;
+  bit     show_changes  = 1'b0;
+  longint data_edge     = -Never;
+  longint last_in_edge  = -Never;
+
+  function automatic string change_verb(input bit rise, input bit past);
+    if (rise && past) return "rose";
+    if (rise) return "rise";
+    if (past) return "fell";
+    return "fall";
+  endfunction
+
+  function automatic string change_beat(input bit rise);
+    if (rise) return "malformed beat";
+    return "clearing packet's last beat";
+  endfunction
+
+  task automatic clear_changes();
+    changes_due   = 0;
+    changes_seen  = 0;
+    error_implied = 1'b0;
+    error_seen    = 1'b0;
+    front_clear   = 1'b1;
+  endtask
+
+  // after a miss, the expectation goes on from the value at the port, so that one fault gives one message
+  task automatic follow_port();
+    changes_seen  = changes_due;
+    error_implied = status_error === 1'b1;
+    error_seen    = error_implied;
+  endtask
+
+  task automatic add_change(input bit rise, input bit exact);
+    if (changes_due >= MaxChanges) begin
+      fail_check("too many changes of status_error for the bench");
+      return;
+    end
+    change_rise[changes_due]  = rise;
+    change_edge[changes_due]  = edge_count;
+    change_exact[changes_due] = exact;
+    changes_due++;
+    error_implied = rise;
+  endtask
+
+  // a malformed item; exact for items that a configuration or reserved beat completes
+  task automatic mark_bad(input string reason, input bit exact = 1'b0);
     if (!bad_seen) begin
       bad_seen   = 1'b1;
       bad_edge   = edge_count;
       bad_reason = $sformatf("%s at input beat %0d", reason, in_count);
     end
+    case_error = 1'b1;
+    if (!error_implied) add_change(1'b1, exact && beat_exact);
+  endtask
+
+  // a configuration packet that takes effect with clear_error at 1
+  task automatic mark_clear();
+    if (case_error) case_clears++;
+    case_error = 1'b0;
+    if (error_implied) add_change(1'b0, beat_exact);
   endtask
 
   task automatic order_check(input bit condition, input string text);
@@ -420,7 +510,7 @@
         2'd2: packet_length = 2;
         default: begin
           packet_length = 1;
-          mark_bad("reserved packet");
+          mark_bad("reserved packet", 1'b1);
         end
       endcase
     end else begin
@@ -429,13 +519,13 @@
 
     if (packet_type != 2'd3) begin
       if (tlast && packet_beat < packet_length - 1) begin
-        mark_bad("short packet");
+        mark_bad("short packet", packet_type == 2'd2);
         if (packet_type != 2'd2) begin
           fill_until   = edge_count + longint'(packet_length - 1 - packet_beat);
           fill_accepts = 0;
         end
       end else if (!tlast && packet_beat == packet_length - 1) begin
-        mark_bad("long packet");
+        mark_bad("long packet", packet_type == 2'd2);
       end
     end
 
@@ -452,6 +542,7 @@
       end
       if (packet_beat == 1 && tlast && config_first[7:0] != 8'd0 && config_first[15:8] != 8'd0) begin
         config_width = int'(config_first[7:0]);
+        if (tdata[32]) mark_clear();
       end
     end
 
@@ -470,7 +561,6 @@
   logic [81:0]  sent_beat;
   int           fill_accepts   = 0;
   logic [81:0]  stall_beat;
-  bit           error_high     = 1'b0;
   longint       busy_since     = Never;
   longint       last_out_edge  = 0;
   longint       taken_in_edge  = -Never;
@@ -505,8 +595,10 @@
       if (s_axis_tready !== 1'b0) fail_check("s_axis_tready is not 0 while reset is in effect");
       if (m_axis_tvalid !== 1'b0) fail_check("m_axis_tvalid is not 0 while reset is in effect");
       stall_seen     = 1'b0;
-      error_high     = 1'b0;
       busy_since     = Never;
+      clear_changes();
+      data_edge      = -Never;
+      last_in_edge   = -Never;
       taken_in_edge  = -Never;
       taken_out_edge = -Never;
       idle_fall_edge = Never;
@@ -541,12 +633,36 @@
         fail_check("output beat changed or was withdrawn before it was taken");
       end
 
-      // status
-      if (status_error === 1'b1 && !(bad_seen && edge_count > bad_edge)) begin
-        fail_check("status_error rose before any malformed input was accepted");
-      end
-      if (error_high && status_error !== 1'b1) begin
-        fail_check("status_error fell without a reset");
+      // status_error makes the changes that the stream implies, in order, each no earlier than edge 1 after its
+      // beat and an exact one at that edge
+      if (status_error !== error_seen) begin
+        if (changes_seen < changes_due && status_error === change_rise[changes_seen]
+            && edge_count >= change_edge[changes_seen] + ErrorLag) begin
+          if (show_changes) begin
+            note($sformatf("status_error %s at edge %0d after the %s taken at cycle %0d, %0d tiles in flight",
+                           change_verb(status_error, 1'b1), edge_count - 1 - change_edge[changes_seen],
+                           change_beat(status_error), change_edge[changes_seen], tiles_in - tiles_out));
+          end
+          changes_seen++;
+        end else if (status_error === 1'b1) begin
+          fail_check("status_error rose before any malformed input was accepted since the last reset or clear");
+          follow_port();
+        end else begin
+          fail_check("status_error fell without a reset or a configuration packet that clears it");
+          follow_port();
+        end
+        error_seen = status_error;
+      end else if (changes_seen < changes_due && change_exact[changes_seen]
+                   && edge_count >= change_edge[changes_seen] + ErrorLag) begin
+        fail_check($sformatf("status_error did not %s at edge 1 after the %s taken at cycle %0d (interface section 4)",
+                             change_verb(change_rise[changes_seen], 1'b0), change_beat(change_rise[changes_seen]),
+                             change_edge[changes_seen]));
+        follow_port();
+      end
+      if (status_idle === 1'b1 && edge_count >= last_in_edge + ErrorLag && changes_seen < changes_due) begin
+        fail_check($sformatf("status_error is %b with the block idle, after %0d of the %0d changes that the input %s",
+                             status_error, changes_seen, changes_due, "implies"));
+        follow_port();
       end
       if (m_axis_tvalid === 1'b1 && status_idle !== 1'b0) begin
         fail_check("status_idle is 1 while an output beat is valid");
@@ -555,7 +671,6 @@
         fail_check($sformatf("status_idle is 1 with %0d tiles outstanding and %0d beats of a packet received",
                              tiles_in - tiles_out, packet_beat));
       end
-      error_high = status_error === 1'b1;
 
       // exact edges of status_idle, read one edge after the edge that launches them
       if (edge_count == idle_rise_edge - 1 && status_idle !== 1'b0) begin
@@ -611,9 +726,17 @@
       if (fill_accepts > 1) fail_check("a beat was accepted while a short packet was completed with zeros");
     end
 
-    // input beats
+    // input beats; the block takes configuration and reserved beats at once (status_idle rises at edge 2 after
+    // them, interface section 4), so while only such beats follow an idle block none waits in the skid buffer
+    if (checking && status_idle === 1'b1 && edge_count >= data_edge + 3) front_clear = 1'b1;
     if (in_accept) begin
-      in_taken = 1'b1;
+      in_taken   = 1'b1;
+      beat_exact = front_clear && s_axis_tuser[1] === 1'b1;
+      if (s_axis_tuser[1] !== 1'b1) begin
+        front_clear = 1'b0;
+        data_edge   = edge_count;
+      end
+      last_in_edge = edge_count;
       if (case_active && !finishing) begin
         track_beat(s_axis_tuser, s_axis_tlast, s_axis_tdata);
       end
@@ -672,7 +795,7 @@
   task automatic start_case(input int cycles_per_tile);
     clear_tracking();
     in_next         = 0;
-    in_offer        = 1'b1;
+    in_offer        = !in_mem[1][131];
     in_enable       = 1'b1;
     case_active     = 1'b1;
     case_start_edge = edge_count;
@@ -701,9 +824,17 @@
     if (status_error !== expect_error) begin
       fail_check($sformatf("case %s: status_error is %b, expected %b", case_name, status_error, expect_error));
     end
-    if (bad_seen != expect_error) begin
+    if (case_error != expect_error) begin
       fail_check($sformatf("case %s: info.hex expects status_error %b but the input stream implies %b %s",
-                           case_name, expect_error, bad_seen, bad_reason));
+                           case_name, expect_error, case_error, bad_reason));
+    end
+    if (case_clears != expect_clears) begin
+      fail_check($sformatf("case %s: info.hex gives %0d clears but the input stream implies %0d",
+                           case_name, expect_clears, case_clears));
+    end
+    if (changes_seen != changes_due) begin
+      fail_check($sformatf("case %s: status_error made %0d of the %0d changes that the input stream implies",
+                           case_name, changes_seen, changes_due));
     end
     if (tiles_in != expect_tiles) begin
       fail_check($sformatf("case %s: %0d record packets sent, info.hex gives %0d tiles",
@@ -712,8 +843,8 @@
     if (out_next != out_beats) begin
       fail_check($sformatf("case %s: %0d output beats, expected %0d", case_name, out_next, out_beats));
     end
-    note($sformatf("case %s done: %0d output beats in %0d cycles, status_error %b %s", case_name, out_next,
-             edge_count - case_start_edge, status_error, bad_reason));
+    note($sformatf("case %s done: %0d output beats in %0d cycles, status_error %b after %0d changes, %0d clears %s",
+             case_name, out_next, edge_count - case_start_edge, status_error, changes_seen, case_clears, bad_reason));
     case_active = 1'b0;
     in_enable   = 1'b0;
   endtask
@@ -840,14 +971,98 @@
     finish_case();
   endtask
 
+  // a reset with no stream, then a case offered from before the release, so that its first beat is due at edge 4
+  task automatic reset_into(input string name, input int cycles_per_tile);
+    case_active = 1'b0;
+    in_enable   = 1'b0;
+    drive_reset(1'b0);
+    repeat (ResetCycles) @(negedge clk);
+    load_case(name);
+    start_case(cycles_per_tile);
+    repeat (2) @(negedge clk);
+    drive_reset(1'b1);
+    if (run_start_edge == 0) run_start_edge = edge_count;
+    case_start_edge = edge_count;
+    last_out_edge   = edge_count;
+  endtask
+
+  // Directed sequences of the error clear (release 1.2), each from a reset. The cases mark with their wait bit the
+  // packets offered to an idle block, whose status_error edges the monitor checks exactly.
+  task automatic clear_sequence(input string name);
+    note($sformatf("sequence %s", name));
+    case (name)
+      // a clear with no error pending, then a clear after each error source
+      "sources", "bit_zero", "race", "dropped", "pairs": begin
+        reset_into({"clear_", name}, 4000);
+        finish_case();
+      end
+
+      // a clear between tiles in flight, with the output ready half of the time
+      "in_flight": begin
+        out_ready_percent = 50;
+        reset_into("clear_in_flight", 8000);
+        finish_case();
+        out_ready_percent = 100;
+      end
+
+      // a reset within a clearing packet, then an error that the packet's second beat must not clear; a
+      // clearing packet taken at edge 4 after a reset, then an error and a clear right behind it
+      "reset": begin
+        reset_into("clear_cut", 4000);
+        while (in_next < in_beats) @(negedge clk);
+        repeat (IdleHold) @(negedge clk);
+        if (status_error !== expect_error) begin
+          fail_check($sformatf("case clear_cut: status_error is %b before the reset, expected %b",
+                               status_error, expect_error));
+        end
+        if (case_clears != expect_clears || case_error != expect_error) begin
+          fail_check("case clear_cut: the input stream does not agree with info.hex");
+        end
+        if (status_idle !== 1'b0) fail_check("status_idle is 1 within a configuration packet");
+        case_active = 1'b0;
+        in_enable   = 1'b0;
+        drive_reset(1'b0);
+        repeat (ResetCycles) @(negedge clk);
+        drive_reset(1'b1);
+        repeat (IdleResetRise + IdleHold) @(negedge clk);
+        if (status_idle !== 1'b1 || status_error !== 1'b0) begin
+          fail_check($sformatf("%s status_idle is %b and status_error %b, expected 1 and 0",
+                               "after a reset within a configuration packet", status_idle, status_error));
+        end
+        load_case("clear_after_cut");
+        start_case(4000);
+        finish_case();
+        reset_into("clear_first", 4000);
+        note($sformatf("reset released after cycle %0d", reset_release_edge));
+        finish_case();
+      end
+      default: fail_check($sformatf("unknown sequence %s", name));
+    endcase
+  endtask
+
+  task automatic test_clear_error(input string only);
+    string names [7] = '{"sources", "bit_zero", "race", "dropped", "pairs", "in_flight", "reset"};
+
+    reset_strict   = 1'b1;
+    tiles_optional = 1'b1;
+    show_changes   = 1'b1;
+    foreach (names[i]) begin
+      if (only == "" || only == names[i]) clear_sequence(names[i]);
+    end
+    if (only != "" && !(only inside {names})) fail_check($sformatf("unknown sequence %s", only));
+  endtask
+
   initial begin : main
     string case_override;
+    string sequence_name;
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", cases_dir));
     case_override = "";
     void'($value$plusargs("case=%s", case_override));
+    sequence_name = "";
+    void'($value$plusargs("seq=%s", sequence_name));
     clear_tracking();
     note($sformatf("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns));
 
@@ -862,6 +1077,7 @@
       end
       "reset_mid":  test_reset_mid(case_override != "" ? case_override : "workload", 192);
       "reset_idle": test_reset_idle();
+      "clear_error": test_clear_error(sequence_name);
       default: fail_check($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,11 +11,11 @@
 ===========
 
 ``saltarello_dnr_tb`` holds one instance ``dut`` of the block and plays the cases of ``tests/cases`` into it. Every
-output beat (``tdata``, ``tuser``, ``tlast``) is compared in order with ``out.hex``. The final ``status_error`` is
-compared with ``info.hex``. The bench is written from the interface and block specifications alone and reads nothing
-inside the design. Inputs are driven on the falling clock edge and ports are sampled on the rising edge. The clock
-period is taken from ``+period_ns`` (0.889 ns when absent). A run prints ``BENCH PASS`` or ``BENCH FAIL`` as its last
-line.
+output beat (``tdata``, ``tuser``, ``tlast``) is compared in order with ``out.hex``. The final ``status_error`` and the
+number of clears are compared with ``info.hex``. The bench is written from the interface and block specifications
+alone and reads nothing inside the design. Inputs are driven on the falling clock edge and ports are sampled on the
+rising edge. The clock period is taken from ``+period_ns`` (0.889 ns when absent). A run prints ``BENCH PASS`` or
+``BENCH FAIL`` as its last line.
 
 1.1 Checks of every run
 -----------------------
@@ -29,8 +29,9 @@
 Output hold                     A valid beat that is not taken keeps its value and stays valid
 Final status                    ``status_error`` equals line 1 of ``info.hex``, and ``status_idle`` is 1 within
                                 5,000 cycles of the last beat and stays 1 for 64 cycles
-Error timing                    ``status_error`` is 0 until a malformed packet or a clamped vector has been accepted,
-                                and it never falls without a reset
+Error timing                    ``status_error`` makes, in stream order, the changes that the input implies (see
+                                1.4): it rises only after a malformed packet or a clamped vector has been accepted,
+                                and it falls only with a reset or a configuration packet that clears it
 Idle                            ``status_idle`` is 0 while an output beat is valid, and 0 from the third cycle of a
                                 partly received record, sample or configuration packet or of an unfinished tile
 Idle edges                      ``status_idle`` rises and falls at the edges of interface section 4 (see 1.3)
@@ -40,7 +41,8 @@
                                 plus 4,000 a tile (12,000 under back-pressure) plus 4 an input beat
 Packet order                    The stimulus keeps the order of interface section 2.5 (see 1.2)
 Case files                      Counts present, ``out.hex`` holds 128 beats for each tile of ``info.hex``, and the
-                                malformed items found in ``in.hex`` agree with the expected ``status_error``
+                                malformed items and clears found in ``in.hex`` agree with the expected
+                                ``status_error`` and with the clears of line 4 of ``info.hex``
 ==============================  ======================================================================================
 
 1.2 Stimulus order
@@ -52,7 +54,12 @@
 group comes before the record packet of the first tile that reads it, when a tile's records come before all the
 groups of the tile before it, when a stripe ends short of its ``(32 * width + 27) div 12 + 1`` groups, or when TUSER
 changes within a packet. The same pass finds the malformed items of interface section 2.6 and vectors outside -8 to 8
-or -3 to 3, which is what the error timing and case file checks use.
+or -3 to 3, and the configuration packets that take effect with ``clear_error`` (bit 32 of the second beat) at 1,
+which is what the error timing and case file checks use. A clear counts when ``status_error`` is expected at 1, as in
+``info.hex``.
+
+A beat whose line in ``in.hex`` has the wait bit (bit 131) is offered only once ``status_idle`` has been 1 for 16
+cycles. The directed cases of the ``clear_error`` run mark with it the packets that must reach an idle block.
 
 1.3 Idle edges
 --------------
@@ -64,6 +71,26 @@
 latest of the edges that the last output beat, the last input beat and the last reset release give. No rise is
 checked while a short packet is completed with zeros.
 
+1.4 Error edges
+---------------
+
+From each reset on, the bench lists the changes of ``status_error`` that the input stream implies: a rise with the
+first malformed item while the flag is expected at 0, and a fall with each configuration packet that takes effect with
+``clear_error`` at 1 while it is expected at 1. A clear while the flag is expected at 0 and a dropped configuration
+packet with the bit at 1 imply no fall. The port must make these changes in order, one at a time, and no change
+before edge 1 after the edge at which its beat was taken. The port may not fall or rise otherwise, and when
+``status_idle`` is 1 every listed change must have been made.
+
+Interface section 4 gives the fall at edge 1 after the clearing packet's last beat when no earlier beat waits in the
+skid buffer. The same section lets ``status_idle`` rise at edge 2 after the last beat of a configuration or reserved
+packet, so the block takes such beats at once, and no beat waits while only such beats have been taken since
+``status_idle`` was last seen at 1. Then the fall after a clearing packet is checked at edge 1 exactly, and so is the
+rise after a reserved packet, a configuration packet cut short at its first beat or one that runs past its second beat.
+A configuration of zero size, a clamped vector and a record or sample packet cut short or run long may be held up by
+the units and are checked only for order and by the time ``status_idle`` rises, as is any change while record or sample
+beats may wait. The later fall of a clearing packet that waits behind an earlier beat is thus checked for its order and
+bounds, not for its exact edge.
+
 2 Runs
 ======
 
@@ -90,17 +117,69 @@
 ``+test=textured``               textured       Non-zero counts above 43
 ``+test=malformed``              malformed      Short, long and reserved packets and clamped vectors
 ``+test=chroma``                 chroma         Chroma geometry with a partial last stripe
+``+test=clear_error``            the nine       Directed sequences of the error clear of release 1.2, each from a
+                                 ``clear_``     reset (section 2.2)
+                                 cases
 ===============================  =============  ====================================================================
 
-``+case=NAME`` replaces the case of a run and ``+cases=DIR`` the folder of the cases.
+``+case=NAME`` replaces the case of a run and ``+cases=DIR`` the folder of the cases. In the ``clear_error`` run,
+``+seq=NAME`` plays one of its sequences alone, for debugging; the sign-off run plays them all.
 
 2.1 Reset timing
 ----------------
 
 Edges are counted from the rising edge after which ``rst_n`` is driven. The port register takes the new level at edge
 1 and the last reset stage at edge 3. After ``rst_n`` falls, no handshake may complete from edge 2 until edge 3 after
-the release. A beat offered from the cycle after the release must be taken at edge 4 in ``reset_mid`` and
-``reset_idle``. The other runs accept it at edge 4 or 5.
+the release. A beat offered from the cycle after the release must be taken at edge 4 in ``reset_mid``,
+``reset_idle`` and ``clear_error``. The other runs accept it at edge 4 or 5.
+
+2.2 Sequences of the error clear
+--------------------------------
+
+The ``clear_error`` run checks the clear of ``status_error`` (interface specification, sections 2.4 and 4) with the
+sequences below, in this order. Each starts with a reset and plays cases of ``tests/cases`` whose output beats,
+final ``status_error`` and clears come from the reference model. Each is checked at the ports as every run is (section
+1), with the exact edges of 1.4 wherever its packets reach an idle block. Unless stated, the input offers a beat in
+every cycle that the case does not hold for idle, and the output is always ready.
+
+==============  =================  =================================================================================
+Sequence        Cases              What it shows
+==============  =================  =================================================================================
+``sources``     clear_sources      A clear with no error pending changes nothing. A clear falls at edge 1 after an
+                                   error from each source: a reserved packet, a configuration cut short, a clamped
+                                   vector and a sample group cut short. The clearing packets set the weights of
+                                   the tiles that follow
+``bit_zero``    clear_bit_zero     After an error, configurations with ``clear_error`` at 0, one of them with its
+                                   other unused bits at random, leave the error set; after a clear, the same holds
+                                   for a new error
+``race``        clear_race         Reserved packets, a short configuration and clearing packets back to back. The
+                                   nearest error before a clear comes with the beat just before the clearing
+                                   packet, since the packet's first beat lies between it and the last beat:
+                                   ``status_error`` rises at edge 1 after that beat and falls two cycles later, at
+                                   edge 1 after the last beat. An error with the beat right after the clearing
+                                   packet lets it fall for exactly one cycle before it rises again
+``dropped``     clear_dropped      Configurations cut short, of zero width, of zero height and run long to three and
+                                   to four beats, each with the bit at 1 (the long ones in every beat after the
+                                   first), set the error from 0 and clear nothing while an error is pending
+``pairs``       clear_pairs        Two configurations back to back after an error, the first clearing and then the
+                                   second: the fall comes after the clearing packet, and the tile behind takes the
+                                   set of the second packet, clearing or not
+``in_flight``   clear_in_flight    A clamped vector in the first tile, a clearing configuration with bypass for the
+                                   second tile while the first is filtered, new weights for the third and a sample
+                                   group of the third tile run long, with the output ready half of the time. Each
+                                   tile keeps its own set, bit for bit
+``reset``       clear_cut,         A reset alone after the first beat of a clearing packet, with an error pending;
+                clear_after_cut,   after it ``status_error`` stays 0 with no stream. An error, then the cut packet's
+                clear_first        second beat alone, a short configuration that clears nothing. Then a reset with
+                                   a clearing packet offered across the release, taken at edges 4 and 5 with no
+                                   error to clear, a reserved packet at edge 6 and a clearing packet at edges 7 and
+                                   8, after which ``status_error`` falls at edge 9
+==============  =================  =================================================================================
+
+An error raised in the very cycle in which a clear takes effect cannot be driven from the ports: every error source
+and the clear act on the one beat at the head of the skid buffer, one beat a cycle, and the clearing packet's last
+beat is a beat of its own. The run therefore shows the two nearest orders above, and does not cover the rule that an
+error raised with the clear wins (block specification, section 6). No port shows that rule.
 
 3 Throughput figure
 ===================
@@ -213,3 +292,15 @@
 inside the design. No record address was read twice without a write between, no slot was pending and no inverse
 engine count was non-zero while the sequencer held no slot, and no invalid temporal entry carried a non-zero index
 after the first 8 cycles out of reset.
+
+5.1 Release 1.2
+---------------
+
+The sign-off coverage and mutant checks (``--only coverage,mutants``) were run on the release 1.2 sources, those of
+release 1.1 with the change to the RTL, the model, the cases and this bench, with the twelve runs of section 2. They
+reached 99.4% of the lines and 99.0% of the branches, and caught 27 of 30 mutants over all modules (90%, with 16 and
+30 proved equivalent) and 16 of 20 in control logic (80%, with 105 proved equivalent). The survivors are 12, 13 and 27
+of the first draw and 92, 99, 107 and 110 of the second, at the places of the seven survivors listed above: 92 is the
+transpose cell write enable listed as 91, and 99, 107 and 110 are those listed as 98, 106 and 109. The one mutant
+drawn in the status register, 91, which holds ``status_error`` at 1, was caught, and none was drawn in the
+``clear_error`` term of ``dnr_config``.
