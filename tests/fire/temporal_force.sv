// ============================================================
// temporal_force.sv
// Forced sums for the fire check of the temporal range assertions
// ============================================================

`timescale 1ns / 1ps

// Wraps the locked testbench. Once the reset has been released, +force=even forces both lanes of the even sum of
// stage A to 131071, one above its bound, and +force=odd forces the first odd sum of stage B to 7798794, one above
// its bound. The forced values still fit 16 bits after the shift, so only the range assertion can notice them.
module temporal_force;

  saltarello_dnr_tb tb ();

  initial begin
    string which;
    if (!$value$plusargs("force=%s", which)) begin
      which = "even";
    end
    wait (tb.rst_n === 1'b1);
    repeat (8) @(posedge tb.clk);
    if (which == "even") begin
      force tb.dut.u_temporal.even_sum_a = {2{25'sd131071}};
    end else begin
      force tb.dut.u_temporal.odd_first_b = {2{25'sd7798794}};
    end
    $display("temporal_force: %s sum forced at %0t", which, $time);
  end

endmodule
