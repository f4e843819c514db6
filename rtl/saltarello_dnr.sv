// ============================================================
// saltarello_dnr.sv
// Top level of the 3D-DCT denoising prefilter
// ============================================================

module saltarello_dnr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [79:0]  m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         status_error,
  output logic         status_idle,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ------------------------------------------------------------
  // Reset pipeline
  // ------------------------------------------------------------

  logic rst_n_port;
  logic rst_n_middle;
  logic rst_n_logic;
  logic rst;
  logic ports_open;

  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
    rst_n_middle <= rst_n_port;
    rst_n_logic <= rst_n_middle;
  end

  assign rst = ~rst_n_logic;

  // no handshake from the port register's reset until the logic has left it
  assign ports_open = rst_n_port & rst_n_middle & rst_n_logic;

  // ------------------------------------------------------------
  // Nets
  // ------------------------------------------------------------

  // input stream
  logic         in_valid;
  logic         in_ready;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         sample_valid;
  logic         sample_ready;
  logic         record_valid;
  logic         record_ready;
  logic         config_valid;
  logic         config_ready;
  logic         window_fill;
  logic         vectors_fill;

  // configuration and records
  logic [7:0]       config_width;
  logic [7:0]       config_height;
  logic [1:0]       slot_bypass;
  logic [1:0][31:0] slot_weights;
  logic             snapshot;
  logic             snapshot_slot;
  logic             stripe_start;
  logic [1:0]       slot_held;
  logic [1:0]       slot_loaded;
  logic [1:0]       slot_first_in_stripe;
  logic [1:0]       slot_last_in_stripe;
  logic [1:0]       slot_first_in_plane_record;
  logic             release_tile;
  logic             release_slot;
  logic             vector_read;
  logic [7:0]       vector_address;
  logic [63:0]      vector_data;

  // window and fetch
  logic [3:0]        window_read;
  logic [3:0][7:0]   window_address;
  logic [3:0][119:0] window_data;
  logic [9:0]        groups_loaded;
  logic              window_parity;
  logic              fetch_start;
  logic [1:0]        fetch_grid;
  logic [2:0]        fetch_row;
  logic [2:0]        fetch_group;
  logic [3:0]        fetch_offset;
  logic              fetch_column_end;
  logic              fetch_stripe_end;
  logic              fetched;
  logic              fetched_column_end;
  logic              fetched_stripe_end;

  // block pipeline
  logic                blk_start;
  dnr_pkg::blk_token_t blk_token;
  logic                row_valid;
  logic [79:0]         row_data;
  logic                cube_rd_en;
  logic [5:0]          cube_rd_addr;
  logic [127:0]        cube_rd_data;
  logic                tcol_valid;
  logic [127:0]        tcol_data;
  logic                tblk_valid;
  dnr_pkg::blk_token_t tblk_token;
  logic [7:0]          tblk_weight;
  logic                blend_ready;
  logic [1:0]          slot_drained;

  // output stream
  logic         out_valid;
  logic [79:0]  out_data;
  logic         out_user;
  logic         out_last;

  // status
  logic in_port_error;
  logic config_error;
  logic config_clear;
  logic vectors_error;
  logic window_error;
  logic in_port_idle;
  logic config_idle;
  logic vectors_idle;
  logic window_idle;
  logic sequencer_idle;
  logic temporal_idle;
  logic blend_idle;
  logic drain_idle;

  // ------------------------------------------------------------
  // Front end
  // ------------------------------------------------------------

  assign in_valid = s_axis_tvalid & ports_open;
  assign s_axis_tready = in_ready & ports_open;

  dnr_in_port u_in_port (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .s_offered    (s_axis_tvalid),
    .s_open       (ports_open),
    .s_valid      (in_valid),
    .s_ready      (in_ready),
    .s_data       (s_axis_tdata),
    .s_user       (s_axis_tuser),
    .s_last       (s_axis_tlast),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .config_valid (config_valid),
    .config_ready (config_ready),
    .fill_next    (window_fill | vectors_fill),
    .error        (in_port_error),
    .idle         (in_port_idle)
  );

  dnr_config u_config (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (config_valid),
    .beat_ready    (config_ready),
    .beat_data     (beat_data[32:0]),
    .beat_last     (beat_last),
    .snapshot      (snapshot),
    .snapshot_slot (snapshot_slot),
    .width         (config_width),
    .height        (config_height),
    .slot_bypass   (slot_bypass),
    .slot_weights  (slot_weights),
    .error         (config_error),
    .clear_error   (config_clear),
    .idle          (config_idle)
  );

  dnr_vectors u_vectors (
    .clk                  (clk),
    .rst                  (rst),
    .beat_valid           (record_valid),
    .beat_ready           (record_ready),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .width                (config_width),
    .height               (config_height),
    .snapshot             (snapshot),
    .snapshot_slot        (snapshot_slot),
    .stripe_start         (stripe_start),
    .slot_held            (slot_held),
    .slot_loaded          (slot_loaded),
    .slot_first_in_stripe (slot_first_in_stripe),
    .slot_last_in_stripe  (slot_last_in_stripe),
    .slot_first_in_plane  (slot_first_in_plane_record),
    .release_tile         (release_tile),
    .release_slot         (release_slot),
    .read                 (vector_read),
    .read_address         (vector_address),
    .read_data            (vector_data),
    .fill_next            (vectors_fill),
    .error                (vectors_error),
    .idle                 (vectors_idle)
  );

  dnr_window u_window (
    .clk                (clk),
    .rst                (rst),
    .beat_valid         (sample_valid),
    .beat_ready         (sample_ready),
    .beat_data          (beat_data[119:0]),
    .beat_last          (beat_last),
    .stripe_start       (stripe_start),
    .fetched            (fetched),
    .fetched_column_end (fetched_column_end),
    .fetched_stripe_end (fetched_stripe_end),
    .read_enable        (window_read),
    .read_address       (window_address),
    .read_data          (window_data),
    .groups_loaded      (groups_loaded),
    .stripe_parity      (window_parity),
    .fill_next          (window_fill),
    .error              (window_error),
    .idle               (window_idle)
  );

  dnr_sequencer u_sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .slot_held            (slot_held),
    .slot_loaded          (slot_loaded),
    .slot_first_in_stripe (slot_first_in_stripe),
    .slot_last_in_stripe  (slot_last_in_stripe),
    .slot_first_in_plane  (slot_first_in_plane_record),
    .slot_bypass          (slot_bypass),
    .slot_weights         (slot_weights),
    .groups_loaded        (groups_loaded),
    .window_parity        (window_parity),
    .blend_ready          (blend_ready),
    .slot_drained         (slot_drained),
    .read                 (vector_read),
    .read_address         (vector_address),
    .read_noise           (vector_data[55:48]),
    .release_tile         (release_tile),
    .release_slot         (release_slot),
    .fetch_start          (fetch_start),
    .fetch_grid           (fetch_grid),
    .fetch_row            (fetch_row),
    .fetch_group          (fetch_group),
    .fetch_offset         (fetch_offset),
    .fetch_column_end     (fetch_column_end),
    .fetch_stripe_end     (fetch_stripe_end),
    .blk_start            (blk_start),
    .blk_token            (blk_token),
    .idle                 (sequencer_idle)
  );

  dnr_fetch u_fetch (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .start              (fetch_start),
    .grid               (fetch_grid),
    .blk_row            (fetch_row),
    .group_slot         (fetch_group),
    .group_offset       (fetch_offset),
    .column_end         (fetch_column_end),
    .stripe_end         (fetch_stripe_end),
    .record             (vector_data),
    .read_enable        (window_read),
    .read_address       (window_address),
    .read_data          (window_data),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .fetched            (fetched),
    .fetched_column_end (fetched_column_end),
    .fetched_stripe_end (fetched_stripe_end)
  );

  // ------------------------------------------------------------
  // Spatial engines
  // ------------------------------------------------------------

  logic                row_tr_wr_en;
  logic [2:0]          row_tr_wr_line;
  logic                row_tr_wr_dir;
  logic [127:0]        row_tr_wr_data;
  logic [1:0]          row_tr_frame;
  logic                row_tr_bypass;
  logic                row_tr_cube_sel;
  logic [2:0]          row_tr_rd_line;
  logic                row_tr_rd_dir;
  logic [127:0]        row_tr_rd_data;
  logic                cube_wr_en;
  logic [5:0]          cube_wr_addr;
  logic [127:0]        cube_wr_data;
  logic                irow_valid;
  logic [2:0]          irow_index;
  logic [95:0]         irow_data;
  dnr_pkg::blk_token_t irow_token;
  logic [7:0]          irow_weight;
  logic                dct_row_idle;
  logic                dct_col_idle;
  logic                idct_idle;

  dnr_dct_row u_dct_row (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .blk_start   (blk_start),
    .blk_token   (blk_token),
    .row_valid   (row_valid),
    .row_data    (row_data),
    .tr_wr_en    (row_tr_wr_en),
    .tr_wr_line  (row_tr_wr_line),
    .tr_wr_dir   (row_tr_wr_dir),
    .tr_wr_data  (row_tr_wr_data),
    .tr_frame    (row_tr_frame),
    .tr_bypass   (row_tr_bypass),
    .tr_cube_sel (row_tr_cube_sel),
    .idle        (dct_row_idle)
  );

  dnr_transpose u_row_tr (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wr_en   (row_tr_wr_en),
    .wr_line (row_tr_wr_line),
    .wr_dir  (row_tr_wr_dir),
    .wr_data (row_tr_wr_data),
    .rd_line (row_tr_rd_line),
    .rd_dir  (row_tr_rd_dir),
    .rd_data (row_tr_rd_data)
  );

  dnr_dct_col u_dct_col (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tr_wr_en     (row_tr_wr_en),
    .tr_wr_line   (row_tr_wr_line),
    .tr_frame     (row_tr_frame),
    .tr_bypass    (row_tr_bypass),
    .tr_cube_sel  (row_tr_cube_sel),
    .tr_rd_line   (row_tr_rd_line),
    .tr_rd_dir    (row_tr_rd_dir),
    .tr_rd_data   (row_tr_rd_data),
    .cube_wr_en   (cube_wr_en),
    .cube_wr_addr (cube_wr_addr),
    .cube_wr_data (cube_wr_data),
    .idle         (dct_col_idle)
  );

  dnr_idct u_idct (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .blk_start   (blk_start),
    .blk_token   (blk_token),
    .tcol_valid  (tcol_valid),
    .tcol_data   (tcol_data),
    .tblk_valid  (tblk_valid),
    .tblk_token  (tblk_token),
    .tblk_weight (tblk_weight),
    .irow_valid  (irow_valid),
    .irow_index  (irow_index),
    .irow_data   (irow_data),
    .irow_token  (irow_token),
    .irow_weight (irow_weight),
    .idle        (idct_idle)
  );

  // ------------------------------------------------------------
  // Cube, temporal stage, blend and drain
  // ------------------------------------------------------------

  logic [1:0]        tile_done;
  logic [1:0]        slot_first_in_plane;
  logic [1:0]        drain_enable;
  logic [1:0]        drain_write;
  logic [1:0][7:0]   drain_address;
  logic [1:0]        drain_grant;
  logic [1:0][127:0] drain_read_data;

  dnr_cube u_cube (
    .clk          (clk),
    .rst          (rst),
    .cube_wr_en   (cube_wr_en),
    .cube_wr_addr (cube_wr_addr),
    .cube_wr_data (cube_wr_data),
    .cube_rd_en   (cube_rd_en),
    .cube_rd_addr (cube_rd_addr),
    .cube_rd_data (cube_rd_data)
  );

  dnr_temporal u_temporal (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .blk_start    (blk_start),
    .blk_token    (blk_token),
    .cube_rd_en   (cube_rd_en),
    .cube_rd_addr (cube_rd_addr),
    .cube_rd_data (cube_rd_data),
    .tcol_valid   (tcol_valid),
    .tcol_data    (tcol_data),
    .tblk_valid   (tblk_valid),
    .tblk_token   (tblk_token),
    .tblk_weight  (tblk_weight),
    .idle         (temporal_idle)
  );

  dnr_blend u_blend (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .irow_valid          (irow_valid),
    .irow_index          (irow_index),
    .irow_data           (irow_data),
    .irow_token          (irow_token),
    .irow_weight         (irow_weight),
    .blend_ready         (blend_ready),
    .tile_done           (tile_done),
    .slot_first_in_plane (slot_first_in_plane),
    .drain_enable        (drain_enable),
    .drain_write         (drain_write),
    .drain_address       (drain_address),
    .drain_grant         (drain_grant),
    .drain_read_data     (drain_read_data),
    .idle                (blend_idle)
  );

  dnr_drain u_drain (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .tile_done           (tile_done),
    .slot_first_in_plane (slot_first_in_plane),
    .drain_enable        (drain_enable),
    .drain_write         (drain_write),
    .drain_address       (drain_address),
    .drain_grant         (drain_grant),
    .drain_read_data     (drain_read_data),
    .slot_drained        (slot_drained),
    .out_valid           (out_valid),
    .out_tready          (m_axis_tready),
    .out_open            (ports_open),
    .out_data            (out_data),
    .out_user            (out_user),
    .out_last            (out_last),
    .idle                (drain_idle)
  );

  // ------------------------------------------------------------
  // Output stream
  // ------------------------------------------------------------

  assign m_axis_tvalid = out_valid & ports_open;
  assign m_axis_tdata = out_data;
  assign m_axis_tuser = out_user;
  assign m_axis_tlast = out_last;

  // ------------------------------------------------------------
  // Status
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      status_error <= 1'b0;
      status_idle <= 1'b0;
    end else begin
      // a configuration that takes effect with clear_error clears the flag, unless an error is raised with it
      status_error <= (status_error & ~config_clear) | in_port_error | config_error | vectors_error | window_error;
      status_idle <= in_port_idle & config_idle & vectors_idle & window_idle & sequencer_idle & dct_row_idle
                     & dct_col_idle & idct_idle & temporal_idle & blend_idle & drain_idle;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
