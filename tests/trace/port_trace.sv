// ============================================================
// port_trace.sv
// Port trace of the testbench, one line each cycle
// ============================================================

// Wraps the locked testbench and writes every output of the block at each falling clock edge, so that the traces
// of two RTL versions can be compared cycle for cycle (tests/trace/compare.sh).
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
  end

  final begin
    $fclose(fd);
  end

endmodule
