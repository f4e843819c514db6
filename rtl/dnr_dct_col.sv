// ============================================================
// dnr_dct_col.sv
// Forward column engine writing the coefficient cube
// ============================================================

module dnr_dct_col (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tr_wr_en,
  input  logic [2:0]   tr_wr_line,
  input  logic [1:0]   tr_frame,
  input  logic         tr_bypass,
  input  logic         tr_cube_sel,

  output logic [2:0]   tr_rd_line,
  output logic         tr_rd_dir,
  input  logic [127:0] tr_rd_data,

  output logic         cube_wr_en,
  output logic [5:0]   cube_wr_addr,
  output logic [127:0] cube_wr_data,

  output logic         idle
);

  // ----------------------------------------------------------
  // Column reads
  // ----------------------------------------------------------

  // A frame's columns are read in the eight cycles after its row 7 is written. The next frame's row 7 is
  // written no earlier than the last of these reads, so a new run can start as the old one ends.
  logic       frame_done;
  logic       read_active_q;
  logic [2:0] read_col_q;
  logic [1:0] read_frame_q;
  logic       read_bypass_q;
  logic       read_cube_sel_q;

  assign frame_done = tr_wr_en & (tr_wr_line == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active_q   <= 1'b0;
      read_col_q      <= 3'd0;
      read_frame_q    <= 2'd0;
      read_bypass_q   <= 1'b0;
      read_cube_sel_q <= 1'b0;
    end else if (frame_done) begin
      read_active_q   <= 1'b1;
      read_col_q      <= 3'd0;
      read_frame_q    <= tr_frame;
      read_bypass_q   <= tr_bypass;
      read_cube_sel_q <= tr_cube_sel;
    end else if (read_active_q) begin
      read_active_q <= (read_col_q != 3'd7);
      read_col_q    <= read_col_q + 3'd1;
    end
  end

  assign tr_rd_line = read_col_q;
  assign tr_rd_dir  = read_frame_q[0];

  // ----------------------------------------------------------
  // Column datapath
  // ----------------------------------------------------------

  logic             busy;
  logic             out_valid;
  logic [5:0]       out_address;
  logic [7:0][15:0] out_lane;

  dnr_dct8_forward #(
    .IN_BITS  (16),
    .SHIFT    (9),
    .TAG_BITS (6)
  ) u_engine (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (read_active_q),
    .in_bypass  (read_bypass_q),
    .in_tag     ({read_cube_sel_q, read_frame_q, read_col_q}),
    .in_lane    (tr_rd_data),
    .busy       (busy),
    .out_valid  (out_valid),
    .out_bypass (),
    .out_tag    (out_address),
    .out_lane   (out_lane)
  );

  // ----------------------------------------------------------
  // Cube write
  // ----------------------------------------------------------

  logic         cube_clk;
  logic         cube_wr_en_q;
  logic [5:0]   cube_wr_addr_q;
  logic [127:0] cube_wr_data_q;

  dnr_clock_gate u_cube_gate (
    .clk         (clk),
    .enable      (out_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (cube_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cube_wr_en_q <= 1'b0;
    end else begin
      cube_wr_en_q <= out_valid;
    end
  end

  always_ff @(posedge cube_clk) begin
    cube_wr_addr_q <= out_address;
    cube_wr_data_q <= out_lane;
  end

  assign cube_wr_en   = cube_wr_en_q;
  assign cube_wr_addr = cube_wr_addr_q;
  assign cube_wr_data = cube_wr_data_q;

  assign idle = ~read_active_q & ~busy & ~cube_wr_en_q;

endmodule
