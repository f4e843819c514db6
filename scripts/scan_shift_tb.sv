// ============================================================
// scan_shift_tb.sv
// Flush test of every scan chain of the netlist
// ============================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 4.0;

  logic         clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  wire          s_axis_tready;
  wire  [79:0]  m_axis_tdata;
  wire          m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  wire          status_error;
  wire          status_idle;

  saltarello_dnr dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .s_axis_tdata  (128'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .status_error  (status_error),
    .status_idle   (status_idle),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // ------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------

  // Each chain gets its own pseudo-random sequence, so a chain that ends on another chain's port shows up.
  bit          pattern [CHAINS][CYCLES];
  int unsigned state [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state[chain] = state[chain] * 1664525 + 1013904223;
        pattern[chain][cycle] = state[chain][23];
      end
    end
  end

  // ------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------

  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clk);
      #1;

      // After this edge the last flop of a chain of length L holds the bit sent L - 1 edges ago.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        sent = cycle + 1 - CHAIN_LENGTH[chain];
        if (sent >= 0) begin
          expected = pattern[chain][sent] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle + 1;
            end
          end
        end
      end
    end

    // Summary
    failed = 0;
    $display("%6s %7s %7s %8s %6s %8s %12s", "chain", "length", "parity", "checked", "wrong", "unknown", "first wrong");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%6d %7d %7s %8d %6d %8d %12d", chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "odd" : "even",
               checked[chain], wrong[chain], unknown[chain], first_wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < 64) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains broken", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains flushed over %0d cycles at %.1f ns", CHAINS, CYCLES, PERIOD_NS);
    end
    $finish;
  end

endmodule
