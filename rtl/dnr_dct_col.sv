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
  // Read register
  // ----------------------------------------------------------

  // The column select of the transpose array is registered before the butterfly because the two do not
  // fit one cycle. The read still happens in the cycle in which the next frame rewrites the same line.
  logic        read_clk;
  logic        read_valid_q;
  logic        read_lane_bypass_q;
  logic [5:0]  read_tag_q;
  logic [15:0] read_stage_q [8];

  dnr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_active_q | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_active_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active_q) begin
      read_lane_bypass_q <= read_bypass_q;
      read_tag_q         <= {read_cube_sel_q, read_frame_q, read_col_q};
    end
  end

  always_ff @(posedge read_clk) begin
    for (int k = 0; k < 8; k++) begin
      read_stage_q[k] <= tr_rd_data[16*k +: 16];
    end
  end

  // ----------------------------------------------------------
  // Column datapath
  // ----------------------------------------------------------

  logic             busy;
  logic [7:0][15:0] read_lane;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      read_lane[k] = read_stage_q[k];
    end
  end

  // The engine output registers drive the cube write port.
  dnr_dct8_forward #(
    .IN_BITS  (16),
    .SHIFT    (9),
    .TAG_BITS (6)
  ) u_engine (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (read_valid_q),
    .in_bypass  (read_lane_bypass_q),
    .in_tag     (read_tag_q),
    .in_lane    (read_lane),
    .busy       (busy),
    .out_valid  (cube_wr_en),
    .out_bypass (),
    .out_tag    (cube_wr_addr),
    .out_lane   (cube_wr_data)
  );

  assign idle = ~read_active_q & ~read_valid_q & ~busy;

  // ----------------------------------------------------------
  // Checks
  // ----------------------------------------------------------

  // A reset inside the look-back clears the write behind frame_done, so the check waits until rst has been 0 for
  // the whole window. reset_age counts the cycles since rst, for the check only.
  localparam int WRITE_LAG = dnr_pkg::FWD_CUBE_WRITE - 7 - dnr_pkg::FWD_DEPTH;

  logic [3:0] reset_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_age <= '0;
    end else if (reset_age != 4'(WRITE_LAG)) begin
      reset_age <= reset_age + 4'd1;
    end
  end

  cube_write_cycle : assert property (
    @(posedge clk) disable iff (rst)
    $past(frame_done, WRITE_LAG) && !rst && reset_age == 4'(WRITE_LAG) |-> cube_wr_en && cube_wr_addr[2:0] == 3'd0
  );

endmodule
