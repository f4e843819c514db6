// ============================================================
// dnr_cube.sv
// Ping-pong coefficient cubes of the temporal stage
// ============================================================

module dnr_cube (
  input  logic         clk,
  input  logic         rst,
  input  logic         cube_wr_en,
  input  logic [5:0]   cube_wr_addr,
  input  logic [127:0] cube_wr_data,
  input  logic         cube_rd_en,
  input  logic [5:0]   cube_rd_addr,
  output logic [127:0] cube_rd_data
);

  // ------------------------------------------------------------
  // Register files
  // ------------------------------------------------------------

  dnr_regfile_128x64 u_cube_lo (
    .clk           (clk),
    .write         (cube_wr_en),
    .write_address ({1'b0, cube_wr_addr}),
    .write_data    (cube_wr_data[63:0]),
    .read          (cube_rd_en),
    .read_address  ({1'b0, cube_rd_addr}),
    .read_data     (cube_rd_data[63:0])
  );

  dnr_regfile_128x64 u_cube_hi (
    .clk           (clk),
    .write         (cube_wr_en),
    .write_address ({1'b0, cube_wr_addr}),
    .write_data    (cube_wr_data[127:64]),
    .read          (cube_rd_en),
    .read_address  ({1'b0, cube_rd_addr}),
    .read_data     (cube_rd_data[127:64])
  );

  // ------------------------------------------------------------
  // Schedule checks
  // ------------------------------------------------------------

  // Every word is written once and read once for each block of its cube, so a flag set by the write and
  // cleared by the read tracks the schedule. The flags drive nothing but the assertions.
  logic [63:0] written;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      if (cube_rd_en) begin
        written[cube_rd_addr] <= 1'b0;
      end
      if (cube_wr_en) begin
        written[cube_wr_addr] <= 1'b1;
      end
    end
  end

  read_after_write : assert property (
    @(posedge clk) disable iff (rst)
    cube_rd_en |-> written[cube_rd_addr] && !(cube_wr_en && cube_wr_addr == cube_rd_addr)
  );

  write_after_read : assert property (
    @(posedge clk) disable iff (rst)
    cube_wr_en |-> !written[cube_wr_addr]
  );

endmodule
