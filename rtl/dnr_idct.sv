// ============================================================
// dnr_idct.sv
// Inverse spatial engine with its own transpose array
// ============================================================

module dnr_idct (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                blk_start,
  input  dnr_pkg::blk_token_t blk_token,

  input  logic                tcol_valid,
  input  logic [127:0]        tcol_data,
  input  logic                tblk_valid,
  input  dnr_pkg::blk_token_t tblk_token,
  input  logic [7:0]          tblk_weight,

  output logic                irow_valid,
  output logic [2:0]          irow_index,
  output logic [95:0]         irow_data,
  output dnr_pkg::blk_token_t irow_token,
  output logic [7:0]          irow_weight,

  output logic                idle
);

  // ----------------------------------------------------------
  // Column count and bypass queue
  // ----------------------------------------------------------

  // The bypass flag is needed from the first column, which comes long before the block's token, so the flag is
  // queued from the block start. At most two blocks lie between a start and their first column.
  logic [2:0] col_count_q;
  logic       col_first;
  logic       col_last;
  logic       queue_q [2];
  logic [1:0] queue_count_q;
  logic       col_bypass_q;
  logic       col_bypass;

  assign col_first  = tcol_valid & (col_count_q == 3'd0);
  assign col_last   = tcol_valid & (col_count_q == 3'd7);
  assign col_bypass = (col_count_q == 3'd0) ? queue_q[0] : col_bypass_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      col_count_q   <= 3'd0;
      queue_count_q <= 2'd0;
    end else begin
      if (tcol_valid) begin
        col_count_q <= col_count_q + 3'd1;
      end
      queue_count_q <= queue_count_q + 2'(blk_start) - 2'(col_first);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_q[0]   <= 1'b0;
      queue_q[1]   <= 1'b0;
      col_bypass_q <= 1'b0;
    end else begin
      if (col_first) begin
        queue_q[0]   <= queue_q[1];
        col_bypass_q <= queue_q[0];
      end
      if (blk_start) begin
        queue_q[queue_count_q[0] ^ col_first] <= blk_token.bypass;
      end
    end
  end

  // ----------------------------------------------------------
  // Row read schedule
  // ----------------------------------------------------------

  // Row m is read once column 7 has left the engine and is delivered INVERSE_ROW_FIRST + 4m cycles after that
  // column arrives. The next block's column m arrives at least 4 + 4m cycles after it and leaves the engine later
  // still, so every row is read before its line is rewritten.
  localparam int ROW_PHASE = dnr_pkg::INVERSE_ROW_READ - 2;
  localparam int ROW_LAG   = dnr_pkg::INVERSE_ROW_LAG;

  logic       block_dir_q;
  logic       row_run_q;
  logic [4:0] row_timer_q;
  logic       row_dir_q;
  logic       row_bypass_q;
  logic       row_read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_dir_q <= 1'b0;
      row_run_q   <= 1'b0;
      row_timer_q <= 5'd0;
      row_read_q  <= 1'b0;
    end else begin
      if (col_last) begin
        block_dir_q <= ~block_dir_q;
        row_run_q   <= 1'b1;
        row_timer_q <= 5'd0;
      end else if (row_run_q) begin
        row_run_q   <= (row_timer_q != 5'(28 + ROW_PHASE));
        row_timer_q <= row_timer_q + 5'd1;
      end
      row_read_q <= row_run_q & (row_timer_q[1:0] == 2'(ROW_PHASE));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_dir_q    <= 1'b0;
      row_bypass_q <= 1'b0;
    end else if (col_last) begin
      row_dir_q    <= block_dir_q;
      row_bypass_q <= col_bypass_q;
    end
  end

  // ----------------------------------------------------------
  // Transpose array
  // ----------------------------------------------------------

  logic             out_valid;
  logic             out_row;
  logic [3:0]       out_tag;
  logic [7:0][15:0] out_lane;
  logic [127:0]     row_data;

  dnr_transpose u_tr (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wr_en   (out_valid & ~out_row),
    .wr_line (out_tag[2:0]),
    .wr_dir  (out_tag[3]),
    .wr_data (out_lane),
    .rd_line (row_timer_q[4:2]),
    .rd_dir  (row_dir_q),
    .rd_data (row_data)
  );

  // ----------------------------------------------------------
  // Row staging
  // ----------------------------------------------------------

  // A staged row waits one cycle when a column arrives in the cycle after its read. Columns are four cycles apart,
  // so it always enters the engine in the next cycle.
  logic         row_clk;
  logic [15:0]  row_q [8];
  logic [2:0]   row_index_q;
  logic         row_pending_q;
  logic [127:0] staged_row;

  dnr_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_read_q | rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int k = 0; k < 8; k++) begin
      row_q[k] <= row_data[16*k +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (row_read_q) begin
      row_index_q <= row_timer_q[4:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_pending_q <= 1'b0;
    end else if (row_read_q) begin
      row_pending_q <= 1'b1;
    end else if (~tcol_valid) begin
      row_pending_q <= 1'b0;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      staged_row[16*k +: 16] = row_q[k];
    end
  end

  // ----------------------------------------------------------
  // Shared engine
  // ----------------------------------------------------------

  logic busy;

  dnr_dct8_inverse #(
    .TAG_BITS (4)
  ) u_engine (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (tcol_valid | row_pending_q),
    .in_bypass (tcol_valid ? col_bypass : row_bypass_q),
    .in_row    (~tcol_valid),
    .in_tag    (tcol_valid ? {block_dir_q, col_count_q} : {1'b0, row_index_q}),
    .in_lane   (tcol_valid ? tcol_data : staged_row),
    .busy      (busy),
    .out_valid (out_valid),
    .out_row   (out_row),
    .out_tag   (out_tag),
    .out_lane  (out_lane)
  );

  // ----------------------------------------------------------
  // Row output
  // ----------------------------------------------------------

  logic                out_clk;
  logic [ROW_LAG-1:0]  irow_delay_q;
  logic [2:0]          irow_index_q;
  logic [95:0]         irow_data_q;
  dnr_pkg::blk_token_t token_q;
  logic [7:0]          weight_q;

  dnr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((out_valid & out_row) | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    irow_index_q <= out_tag[2:0];
    for (int n = 0; n < 8; n++) begin
      irow_data_q[12*n +: 12] <= out_lane[n][11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irow_delay_q <= '0;
    end else begin
      irow_delay_q <= {irow_delay_q[ROW_LAG-2:0], row_read_q};
    end
  end

  always_ff @(posedge clk) begin
    if (tblk_valid) begin
      token_q  <= tblk_token;
      weight_q <= tblk_weight;
    end
  end

  assign irow_valid  = irow_delay_q[ROW_LAG-1];
  assign irow_index  = irow_index_q;
  assign irow_data   = irow_data_q;
  assign irow_token  = token_q;
  assign irow_weight = weight_q;

  assign idle = (queue_count_q == 2'd0) & (col_count_q == 3'd0) & ~row_run_q & ~row_pending_q & ~busy &
                (irow_delay_q == '0);

endmodule
