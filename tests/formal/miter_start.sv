// ============================================================
// miter_start.sv
// Reset and start of every unit miter
// ============================================================

// The unit's reset is held for the first RESET_CYCLES cycles and free from then on, and the outputs are compared
// from the first cycle after it (armed).
module miter_start #(
  parameter int RESET_CYCLES = 1
) (
  input  logic clk,
  input  logic free_rst,
  output logic rst,
  output logic armed
);

  logic [3:0] cycle = 4'd0;

  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
  end

  assign rst = cycle < 4'(RESET_CYCLES) || free_rst;
  assign armed = cycle >= 4'(RESET_CYCLES);

endmodule
