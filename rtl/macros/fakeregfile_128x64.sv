// ============================================================
// fakeregfile_128x64.sv
// Simulation model of the kit's 128x64 register file
// ============================================================

// The kit ships a model of this macro with the ports of a single-port RAM, so this model follows the pins of its
// Liberty and LEF views. Reads and writes are synchronous to their own clocks, and a read of the address being
// written in the same cycle returns the old word.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
