// ============================================================
// port_trace.sv
// Port trace of the testbench, one line each cycle
// ============================================================

// Wraps the locked testbench and writes every output of the block at each falling clock edge, so that the traces
// of two RTL versions can be compared cycle for cycle (tests/trace/compare.sh). A second line holds the registers
// that release 2.1 gates, as their units pass them on: the input buffer's head and spare while they hold a beat,
// the set in force and the slot copies of the configuration, and the sequencer's block token and fetch fields.
module port_trace;

  saltarello_dnr_tb tb ();

  int  fd;
  longint cycle = 0;

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      path = "port_trace.txt";
    end
    fd = $fopen(path, "w");
  end

  always @(negedge tb.clk) begin
    cycle <= cycle + 1;
    $fwrite(fd, "%0d rst_n=%b in=%b%b tready=%b out=%b%b %h %b %b err=%b idle=%b\n", cycle, tb.rst_n,
            tb.s_axis_tvalid, tb.s_axis_tlast, tb.s_axis_tready, tb.m_axis_tvalid, tb.m_axis_tready,
            tb.m_axis_tdata, tb.m_axis_tuser, tb.m_axis_tlast, tb.status_error, tb.status_idle);
    $fwrite(fd, "%0d   head=%h spare=%h config=%h %h %h %h token=%h fetch=%h %h %h %h %h %h %h\n", cycle,
            tb.dut.u_in_port.head_valid ? {tb.dut.u_in_port.head_last, tb.dut.u_in_port.head_user,
                                           tb.dut.u_in_port.head_data} : 131'd0,
            tb.dut.u_in_port.spare_valid ? {tb.dut.u_in_port.spare_last, tb.dut.u_in_port.spare_user,
                                            tb.dut.u_in_port.spare_data} : 131'd0,
            tb.dut.u_config.width, tb.dut.u_config.height, tb.dut.u_config.slot_bypass, tb.dut.u_config.slot_weights,
            tb.dut.u_sequencer.blk_token, tb.dut.u_sequencer.read_address, tb.dut.u_sequencer.release_slot,
            tb.dut.u_sequencer.fetch_group, tb.dut.u_sequencer.fetch_offset, tb.dut.u_sequencer.fetch_column_end,
            tb.dut.u_sequencer.fetch_stripe_end, tb.dut.u_sequencer.idle);
  end

  final begin
    $fclose(fd);
  end

endmodule
