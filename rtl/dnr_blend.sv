// ============================================================
// dnr_blend.sv
// Weighted read-modify-write of the blend memories
// ============================================================

module dnr_blend (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                irow_valid,
  input  logic [2:0]          irow_index,
  input  logic [95:0]         irow_data,
  input  dnr_pkg::blk_token_t irow_token,
  input  logic [7:0]          irow_weight,
  output logic                blend_ready,
  output logic [1:0]          tile_done,
  output logic [1:0]          slot_first_in_plane,
  input  logic [1:0]          drain_enable,
  input  logic [1:0]          drain_write,
  input  logic [1:0][7:0]     drain_address,
  output logic [1:0]          drain_grant,
  output logic [1:0][127:0]   drain_read_data,
  output logic                idle
);

  // ------------------------------------------------------------
  // Post-reset clear
  // ------------------------------------------------------------

  logic [7:0] clear_address;
  logic       clear_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_done <= 1'b1;
      end
    end
  end

  assign blend_ready = clear_done;

  // ------------------------------------------------------------
  // Row placement
  // ------------------------------------------------------------

  // Words A, B and C are the blend words the row covers from the left. A and C share a bank.
  typedef struct packed {
    logic [2:0][7:0] address;
    logic [2:0]      enable;
    logic            bank_a;
    logic            three_words;
    logic            tile_end;
    logic            tile_slot;
  } placement_t;

  placement_t        placement;
  logic signed [6:0] row_top;
  logic signed [6:0] row;
  logic signed [6:0] column_left;
  logic signed [4:0] word_left;

  always_comb begin
    if (irow_token.grid == 2'd0) begin
      row_top = 7'({irow_token.blk_row, 3'b000});
    end else begin
      row_top = 7'({irow_token.blk_row, 3'b000}) - 7'sd8 + 7'({irow_token.grid, 1'b0});
    end
    row = row_top + 7'(irow_index);
    column_left = 7'({irow_token.blk_col, 3'b000}) - 7'sd8 + 7'({irow_token.grid, 1'b0});
    word_left = 5'(column_left >>> 2);

    placement.bank_a = row[0] ^ word_left[0];
    placement.three_words = column_left[1];
    placement.tile_end = irow_token.last_of_tile && irow_index == 3'd7;
    placement.tile_slot = irow_token.tile_slot;
    for (int part = 0; part < 3; part++) begin
      logic signed [4:0] word;
      word = word_left + 5'(part);
      placement.address[part] = {irow_token.tile_slot ^ (word >= 5'sd8), row[4:0], word[2:1]};
      placement.enable[part] = row >= 7'sd0 && row <= 7'sd31 && word >= 5'sd0
                            && (word < 5'sd8 || !irow_token.last_in_stripe)
                            && (part < 2 || column_left[1]);
    end
  end

  // ------------------------------------------------------------
  // Row capture
  // ------------------------------------------------------------

  // Samples are stored by the bank and position of the blend word they update, so the write data needs no
  // sample select. Word C takes positions 0 and 1 of the bank of A, which A leaves free.
  typedef logic [1:0][3:0][11:0] slots_t;

  logic       phase1;
  logic       phase2;
  logic       phase3;
  logic       phase4;
  slots_t     row_slots;
  slots_t     slots;
  logic [7:0] row_weight;
  logic [3:0] weight_nibble;
  placement_t row_placement;
  logic       row_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase1 <= 1'b0;
      phase2 <= 1'b0;
      phase3 <= 1'b0;
      phase4 <= 1'b0;
    end else begin
      phase1 <= irow_valid;
      phase2 <= phase1;
      phase3 <= phase2;
      phase4 <= phase3;
    end
  end

  // slot order
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int position = 0; position < 4; position++) begin
        logic [2:0] sample;
        if (placement.bank_a == 1'(bank)) begin
          if (!placement.three_words) begin
            sample = 3'(position);
          end else if (position < 2) begin
            sample = 3'(position + 6);
          end else begin
            sample = 3'(position - 2);
          end
        end else begin
          sample = placement.three_words ? 3'(position + 2) : 3'(position + 4);
        end
        slots[bank][position] = irow_data[12*sample +: 12];
      end
    end
  end

  // irow_valid comes straight from a flop of the inverse engine, so it can enable the gate.
  dnr_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (irow_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_slots <= slots;
    row_weight <= irow_weight;
    row_placement <= placement;
  end

  // ------------------------------------------------------------
  // Weighted samples
  // ------------------------------------------------------------

  logic [1:0][3:0][19:0] product;
  logic                  product_clk;

  // The product takes the upper nibble of the weight in phase 1 and the lower one in phase 2. It is first
  // needed in phase 3, and a full 12 by 8 bit product does not fit one cycle.
  always_ff @(posedge clk) begin
    if (irow_valid) begin
      weight_nibble <= irow_weight[7:4];
    end else if (phase1) begin
      weight_nibble <= row_weight[3:0];
    end
  end

  dnr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (phase1 || phase2 || rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int position = 0; position < 4; position++) begin
        logic [19:0] partial;
        partial = phase1 ? 20'd0 : product[bank][position] << 4;
        product[bank][position] <= partial
                                 + 20'(signed'(row_slots[bank][position]) * signed'({1'b0, weight_nibble}));
      end
    end
  end

  // ------------------------------------------------------------
  // Word updates
  // ------------------------------------------------------------

  // Read words are registered at the macro outputs and summed on the way to the write data pins. A later write
  // would meet the next row's read, because a row of three words keeps its bank busy in all four phases.
  // Phase 3 writes A in its bank and B in the other, phase 4 writes C in the bank of A.
  logic [1:0]        update_enable;
  logic [1:0]        update_clk;
  logic [1:0][3:0]   covered;
  logic [1:0][127:0] update_word;
  logic [1:0][127:0] read_data;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      update_enable[bank] <= rst || phase1 || (phase2 && row_placement.bank_a == 1'(bank));
    end
  end

  // positions that the next write adds to
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int position = 0; position < 4; position++) begin
        logic own_bank;
        logic lower;
        own_bank = row_placement.bank_a == 1'(bank);
        lower = position < 2;
        if (rst) begin
          covered[bank][position] <= 1'b0;
        end else if (phase2) begin
          covered[bank][position] <= !own_bank || !row_placement.three_words || !lower;
        end else begin
          covered[bank][position] <= phase3 && own_bank && row_placement.three_words && lower;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_update
    logic [127:0] read_word;

    dnr_clock_gate u_update_gate (
      .clk         (clk),
      .enable      (update_enable[bank]),
      .test_enable (scan_en),
      .gated_clk   (update_clk[bank])
    );

    always_ff @(posedge update_clk[bank]) begin
      read_word <= read_data[bank];
    end

    always_comb begin
      for (int position = 0; position < 4; position++) begin
        logic [21:0] sum_addend;
        logic [9:0]  weight_addend;
        sum_addend = covered[bank][position] ? 22'(signed'(product[bank][position])) : 22'd0;
        weight_addend = covered[bank][position] ? 10'(row_weight) : 10'd0;
        update_word[bank][32*position +: 22] = read_word[32*position +: 22] + sum_addend;
        update_word[bank][32*position + 22 +: 10] = read_word[32*position + 22 +: 10] + weight_addend;
      end
    end
  end

  // ------------------------------------------------------------
  // Memory ports
  // ------------------------------------------------------------

  logic [1:0]      blend_read;
  logic [1:0]      blend_store;
  logic [1:0]      blend_access;
  logic [1:0]      blend_write;
  logic [1:0][7:0] blend_address;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic own_bank;
      logic first_enable;
      logic last_enable;
      own_bank = row_placement.bank_a == 1'(bank);
      first_enable = own_bank ? row_placement.enable[0] : row_placement.enable[1];
      last_enable = own_bank && row_placement.enable[2];
      blend_read[bank] = (phase1 && first_enable) || (phase2 && last_enable);
      blend_store[bank] = (phase3 && first_enable) || (phase4 && last_enable);
      blend_access[bank] = blend_read[bank] || blend_store[bank];
      blend_write[bank] = phase3 || phase4;
      if (phase1 || phase3) begin
        blend_address[bank] = own_bank ? row_placement.address[0] : row_placement.address[1];
      end else begin
        blend_address[bank] = row_placement.address[2];
      end
    end
  end

  logic [1:0]        memory_enable;
  logic [1:0]        memory_write;
  logic [1:0][7:0]   memory_address;
  logic [1:0][127:0] memory_write_data;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      drain_grant[bank] = drain_enable[bank] && clear_done && !blend_access[bank];
      memory_enable[bank] = !clear_done || blend_access[bank] || drain_grant[bank];
      memory_write[bank] = !clear_done || (blend_access[bank] ? blend_write[bank] : drain_write[bank]);
      if (!clear_done) begin
        memory_address[bank] = clear_address;
      end else if (blend_access[bank]) begin
        memory_address[bank] = blend_address[bank];
      end else begin
        memory_address[bank] = drain_address[bank];
      end
      memory_write_data[bank] = blend_access[bank] ? update_word[bank] : '0;
    end
  end

  assign drain_read_data = read_data;

  dnr_sram_256x128 u_blend0 (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data (memory_write_data[0]),
    .read_data  (read_data[0])
  );

  dnr_sram_256x128 u_blend1 (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data (memory_write_data[1]),
    .read_data  (read_data[1])
  );

  // ------------------------------------------------------------
  // Tile flags
  // ------------------------------------------------------------

  logic first_block;
  logic [1:0] tile_open;

  assign first_block = irow_token.blk_row == 3'd0
                    && (irow_token.first_in_stripe ? irow_token.blk_col == 3'd0 && irow_token.grid == 2'd1
                                                   : irow_token.blk_col == 3'd1 && irow_token.grid == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_done <= '0;
      tile_open <= '0;
    end else begin
      tile_done <= '0;
      if (phase4 && row_placement.tile_end) begin
        tile_done[row_placement.tile_slot] <= 1'b1;
        tile_open[row_placement.tile_slot] <= 1'b0;
      end
      if (irow_valid && irow_index == 3'd0 && first_block) begin
        tile_open[irow_token.tile_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_first_in_plane <= '0;
    end else if (irow_valid && irow_index == 3'd0 && first_block) begin
      slot_first_in_plane[irow_token.tile_slot] <= irow_token.first_in_plane;
    end
  end

  assign idle = clear_done && !phase1 && !phase2 && !phase3 && !phase4 && tile_open == '0 && tile_done == '0;

  // ------------------------------------------------------------
  // Schedule checks
  // ------------------------------------------------------------

  // Two updates of one word are more than 100 cycles apart when rows come 4 cycles apart, blocks at least 32
  // cycles apart and in the tile's block order, so these are checked against the previous block. The registers
  // below drive nothing but the assertions.
  logic       block_seen;
  logic [5:0] block_age;
  logic [2:0] row_age;
  logic [2:0] last_index;
  logic [1:0] last_grid;
  logic [2:0] last_row;
  logic [2:0] last_column;
  logic       last_slot;
  logic       last_end;
  logic [1:0] next_grid;
  logic [2:0] next_row;
  logic [2:0] next_column;
  logic       block_in_order;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_seen <= 1'b0;
      block_age <= '0;
      row_age <= '0;
      last_index <= 3'd7;
    end else begin
      if (block_age != 6'd63) begin
        block_age <= block_age + 6'd1;
      end
      if (row_age != 3'd7) begin
        row_age <= row_age + 3'd1;
      end
      if (irow_valid) begin
        row_age <= 3'd1;
        last_index <= irow_index;
      end
      if (irow_valid && irow_index == 3'd0) begin
        block_seen <= 1'b1;
        block_age <= 6'd1;
        last_grid <= irow_token.grid;
        last_row <= irow_token.blk_row;
        last_column <= irow_token.blk_col;
        last_slot <= irow_token.tile_slot;
        last_end <= irow_token.last_of_tile;
      end
    end
  end

  always_comb begin
    next_grid = last_grid;
    next_row = last_row + 3'd1;
    next_column = last_column;
    if (last_row == (last_grid == 2'd0 ? 3'd3 : 3'd4)) begin
      next_grid = last_grid + 2'd1;
      next_row = 3'd0;
      if (last_grid == 2'd3) begin
        next_column = last_column + 3'd1;
      end
    end
    if (last_end) begin
      block_in_order = first_block && irow_token.tile_slot != last_slot;
    end else begin
      block_in_order = irow_token.grid == next_grid && irow_token.blk_row == next_row
                    && irow_token.blk_col == next_column && irow_token.tile_slot == last_slot;
    end
  end

  row_spacing : assert property (
    @(posedge clk) disable iff (rst)
    irow_valid && irow_index != 3'd0 |-> row_age == 3'd4 && irow_index == last_index + 3'd1
  );

  block_spacing : assert property (
    @(posedge clk) disable iff (rst)
    irow_valid && irow_index == 3'd0 && block_seen |-> block_age >= 6'd32 && last_index == 3'd7
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_check
    bank_read_write : assert property (
      @(posedge clk) disable iff (rst)
      blend_read[bank] |-> !blend_store[bank]
    );
  end

  block_order : assert property (
    @(posedge clk) disable iff (rst)
    irow_valid && irow_index == 3'd0 && block_seen |-> block_in_order
  );

endmodule
