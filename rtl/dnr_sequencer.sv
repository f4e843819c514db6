// ============================================================
// dnr_sequencer.sv
// Tile and block order with issue rules
// ============================================================

module dnr_sequencer (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [1:0]          slot_held,
  input  logic [1:0]          slot_loaded,
  input  logic [1:0]          slot_first_in_stripe,
  input  logic [1:0]          slot_last_in_stripe,
  input  logic [1:0]          slot_first_in_plane,
  input  logic [1:0]          slot_bypass,
  input  logic [1:0][31:0]    slot_weights,
  input  logic [9:0]          groups_loaded,
  input  logic                window_parity,
  input  logic                blend_ready,
  input  logic [1:0]          slot_drained,
  output logic                read,
  output logic [7:0]          read_address,
  input  logic [7:0]          read_noise,
  output logic                release_tile,
  output logic                release_slot,
  output logic                fetch_start,
  output logic [1:0]          fetch_grid,
  output logic [2:0]          fetch_row,
  output logic [2:0]          fetch_group,
  output logic [3:0]          fetch_offset,
  output logic                fetch_column_end,
  output logic                fetch_stripe_end,
  output logic                blk_start,
  output dnr_pkg::blk_token_t blk_token,
  output logic                idle
);

  // Cycles from the vector read to t = 0, matched by the read schedule of the fetch.
  localparam int ISSUE_LEAD = 14;

  // block token fields taken at the issue, the noise level follows with the vector read
  typedef struct packed {
    logic [1:0]  grid;
    logic [2:0]  blk_row;
    logic [2:0]  blk_col;
    logic        tile_slot;
    logic        first_in_stripe;
    logic        last_in_stripe;
    logic        first_in_plane;
    logic        last_of_tile;
    logic        cube_sel;
    logic        bypass;
    logic [31:0] weights;
  } issued_t;

  issued_t issued;

  logic       slot;
  logic       tile_open;
  logic       stripe_parity;
  logic [1:0] grid;
  logic [2:0] block_row;
  logic [2:0] block_column;
  logic [6:0] block_index;
  logic [9:0] need_group;
  logic [2:0] need_slot;
  logic [3:0] need_offset;
  logic [1:0] occupied;
  logic [4:0] spacing;
  logic [3:0] lead;
  logic       lead_active;
  logic       cube_count;
  logic       read_done;
  logic       row_end;
  logic       column_end;
  logic       tile_end;
  logic       carry_block;
  logic       records_ready;
  logic       groups_ready;
  logic       slots_ready;
  logic       issue;
  logic [7:0] noise;
  logic       tile_start;
  logic       order_clk;
  logic       issue_clk;
  logic       noise_clk;

  // ------------------------------------------------------------
  // Issue rules
  // ------------------------------------------------------------

  assign row_end = (grid == 2'd0) ? (block_row == 3'd3) : (block_row == 3'd4);
  assign column_end = (grid == 2'd3) & row_end;
  assign tile_end = column_end & (block_column == 3'd4);
  assign carry_block = (block_column == 3'd4) & (grid != 2'd0) & ~slot_last_in_stripe[slot];

  // need_group is the group holding stripe column 32j + 8k + 21
  assign records_ready = tile_open & slot_loaded[slot];
  assign groups_ready = (window_parity == stripe_parity) & (groups_loaded > need_group);
  assign slots_ready = ~((block_index == 7'd0) & occupied[slot]) & ~(carry_block & occupied[~slot]);
  assign issue = records_ready & groups_ready & slots_ready & blend_ready & (spacing == 5'd0);

  // ------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------

  // The tile and block order loads when a tile opens or a block issues, the block token and the cube select when a
  // block issues, and the noise level when its vector read returns. Each register keeps its load condition behind
  // its gate, so it loads in the same cycles as without the gate. All terms come from flops.
  assign tile_start = ~tile_open & slot_held[slot];

  dnr_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (tile_start || issue || rst),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  dnr_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue || rst),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  dnr_clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (read_done || rst),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  // ------------------------------------------------------------
  // Tile and block order
  // ------------------------------------------------------------

  always_ff @(posedge order_clk) begin
    if (rst) begin
      slot <= 1'b0;
      tile_open <= 1'b0;
      stripe_parity <= 1'b0;
      grid <= 2'd0;
      block_row <= 3'd0;
      block_column <= 3'd0;
      block_index <= 7'd0;
      need_group <= 10'd0;
      need_slot <= 3'd0;
      need_offset <= 4'd0;
    end else if (~tile_open) begin
      // a tile opens once its record packet has started, so its flags are known
      if (tile_start) begin
        tile_open <= 1'b1;
        block_row <= 3'd0;
        block_index <= 7'd0;
        if (slot_first_in_stripe[slot]) begin
          stripe_parity <= ~stripe_parity;
          grid <= 2'd1;
          block_column <= 3'd0;
          need_group <= 10'd2;
          need_slot <= 3'd2;
          need_offset <= 4'd3;
        end else begin
          grid <= 2'd0;
          block_column <= 3'd1;
        end
      end
    end else if (issue) begin
      block_index <= block_index + 7'd1;
      if (~row_end) begin
        block_row <= block_row + 3'd1;
      end else begin
        block_row <= 3'd0;
        grid <= grid + 2'd1;
      end
      if (column_end) begin
        block_column <= block_column + 3'd1;
        if (need_offset >= 4'd4) begin
          need_group <= need_group + 10'd1;
          need_slot <= (need_slot == 3'd4) ? 3'd0 : need_slot + 3'd1;
          need_offset <= need_offset - 4'd4;
        end else begin
          need_offset <= need_offset + 4'd8;
        end
      end
      if (tile_end) begin
        tile_open <= 1'b0;
        slot <= ~slot;
      end
    end
  end

  // ------------------------------------------------------------
  // Blend slot occupancy
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (issue & (block_index == 7'd0) & (slot == index[0])) begin
          occupied[index] <= 1'b1;
        end else if (slot_drained[index]) begin
          occupied[index] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Issue pacing
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= 5'd0;
      lead_active <= 1'b0;
      lead <= 4'd0;
    end else begin
      if (issue) begin
        spacing <= 5'd31;
      end else if (spacing != 5'd0) begin
        spacing <= spacing - 5'd1;
      end
      if (issue) begin
        lead_active <= 1'b1;
        lead <= 4'(ISSUE_LEAD);
      end else if (lead_active) begin
        lead <= lead - 4'd1;
        if (lead == 4'd1) begin
          lead_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      cube_count <= 1'b0;
    end else if (issue) begin
      cube_count <= ~cube_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read <= 1'b0;
      fetch_start <= 1'b0;
      read_done <= 1'b0;
      release_tile <= 1'b0;
      blk_start <= 1'b0;
    end else begin
      read <= issue;
      read_done <= read;
      fetch_start <= issue;
      release_tile <= issue & tile_end;
      blk_start <= lead_active & (lead == 4'd1);
    end
  end

  // ------------------------------------------------------------
  // Block token
  // ------------------------------------------------------------

  always_ff @(posedge issue_clk) begin
    if (issue) begin
      read_address <= {slot, block_index};
      release_slot <= slot;
      fetch_group <= need_slot;
      fetch_offset <= need_offset;
      fetch_column_end <= column_end & (block_column != 3'd0);
      fetch_stripe_end <= tile_end & slot_last_in_stripe[slot];
      issued.grid <= grid;
      issued.blk_row <= block_row;
      issued.blk_col <= block_column;
      issued.tile_slot <= slot;
      issued.first_in_stripe <= slot_first_in_stripe[slot];
      issued.last_in_stripe <= slot_last_in_stripe[slot];
      issued.first_in_plane <= slot_first_in_plane[slot];
      issued.last_of_tile <= tile_end;
      issued.cube_sel <= cube_count;
      issued.bypass <= slot_bypass[slot];
      issued.weights <= slot_weights[slot];
    end
  end

  always_ff @(posedge noise_clk) begin
    if (read_done) begin
      noise <= read_noise;
    end
  end

  assign blk_token = '{grid: issued.grid, blk_row: issued.blk_row, blk_col: issued.blk_col,
                       tile_slot: issued.tile_slot, first_in_stripe: issued.first_in_stripe,
                       last_in_stripe: issued.last_in_stripe, first_in_plane: issued.first_in_plane,
                       last_of_tile: issued.last_of_tile, cube_sel: issued.cube_sel, bypass: issued.bypass,
                       noise: noise, weights: issued.weights};

  assign fetch_grid = blk_token.grid;
  assign fetch_row = blk_token.blk_row;

  assign idle = ~tile_open & (occupied == 2'b00) & ~lead_active;

endmodule
