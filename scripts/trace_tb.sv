// ============================================================
// trace_tb.sv
// Testbench wrapper tracing selected units to VCD
// ============================================================

`timescale 1ns / 1ps

module trace_tb;

  saltarello_dnr_tb bench ();

  // Only the modules' own signals are traced, so the file stays small.
  string vcd_file = "trace.vcd";

  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    $dumpfile(vcd_file);
    $dumpvars(1, bench.dut.u_config);
    $dumpvars(1, bench.dut.u_sequencer);
    $dumpvars(1, bench.dut.u_in_port);
    $dumpvars(1, bench.dut.u_drain);
  end

endmodule
