// ============================================================
// dnr_fetch.sv
// Window reads, vector offsets and row alignment
// ============================================================

module dnr_fetch (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  input  logic [1:0]        grid,
  input  logic [2:0]        blk_row,
  input  logic [2:0]        group_slot,
  input  logic [3:0]        group_offset,
  input  logic              column_end,
  input  logic              stripe_end,
  input  logic [63:0]       record,
  output logic [3:0]        read_enable,
  output logic [3:0][7:0]   read_address,
  input  logic [3:0][119:0] read_data,
  output logic              row_valid,
  output logic [79:0]       row_data,
  output logic              fetched,
  output logic              fetched_column_end,
  output logic              fetched_stripe_end
);

  // ------------------------------------------------------------
  // Frame offsets
  // ------------------------------------------------------------

  // The inputs other than record hold their value for 31 cycles after start.
  logic              vectors_load;
  logic              offsets_load;
  logic              frame_load;
  logic signed [4:0] vector_x [1:3];
  logic signed [3:0] vector_y [1:3];
  logic signed [4:0] frame_x [4];
  logic signed [3:0] frame_y [4];
  logic [6:0]        column [4];
  logic [1:0]        quotient [4];
  logic [3:0]        offset [4];
  logic [3:0]        slot_sum [4];
  logic [5:0]        base_row [4];
  logic [3:0]        frame_offset [4];
  logic [2:0]        frame_slot [4];
  logic [5:0]        frame_row [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      vectors_load <= 1'b0;
      offsets_load <= 1'b0;
      frame_load <= 1'b0;
    end else begin
      vectors_load <= start;
      offsets_load <= vectors_load;
      frame_load <= offsets_load;
    end
  end

  // frame 0 is read at the block's own position
  always_ff @(posedge clk) begin
    if (vectors_load) begin
      for (int frame = 1; frame < 4; frame++) begin
        vector_x[frame] <= record[16 * (frame - 1) +: 5];
        vector_y[frame] <= record[16 * (frame - 1) + 8 +: 4];
      end
    end
  end

  always_comb begin
    frame_x[0] = 5'sd0;
    frame_y[0] = 4'sd0;
    for (int frame = 1; frame < 4; frame++) begin
      frame_x[frame] = vector_x[frame];
      frame_y[frame] = vector_y[frame];
    end
  end

  // column + 14 of the first sample is 12 * (need group - 3) + column, with column in 7 to 40
  always_comb begin
    for (int frame = 0; frame < 4; frame++) begin
      column[frame] = 7'(group_offset) + 7'({grid, 1'b0}) + 7'd15 + 7'(frame_x[frame]);
      if (column[frame] >= 7'd36) begin
        quotient[frame] = 2'd3;
        offset[frame] = 4'(column[frame] - 7'd36);
      end else if (column[frame] >= 7'd24) begin
        quotient[frame] = 2'd2;
        offset[frame] = 4'(column[frame] - 7'd24);
      end else if (column[frame] >= 7'd12) begin
        quotient[frame] = 2'd1;
        offset[frame] = 4'(column[frame] - 7'd12);
      end else begin
        quotient[frame] = 2'd0;
        offset[frame] = 4'(column[frame]);
      end
      slot_sum[frame] = 4'(group_slot) + 4'd2 + 4'(quotient[frame]);
      base_row[frame] = 6'({blk_row, 3'b000}) + ((grid == 2'd0) ? 6'd9 : 6'({grid, 1'b1})) + 6'(frame_y[frame]);
    end
  end

  logic offsets_clk;

  dnr_clock_gate u_offsets_gate (
    .clk         (clk),
    .enable      (offsets_load || rst),
    .test_enable (scan_en),
    .gated_clk   (offsets_clk)
  );

  always_ff @(posedge offsets_clk) begin
    if (offsets_load) begin
      for (int frame = 0; frame < 4; frame++) begin
        frame_offset[frame] <= offset[frame];
        frame_slot[frame] <= (slot_sum[frame] >= 4'd5) ? 3'(slot_sum[frame] - 4'd5) : 3'(slot_sum[frame]);
        frame_row[frame] <= base_row[frame];
      end
    end
  end

  // ------------------------------------------------------------
  // Read sequencers
  // ------------------------------------------------------------

  logic [3:0]      engine_load;
  logic [3:0]      engine_wrap;
  logic [3:0]      engine_count [4];
  logic [3:0]      engine_offset [4];
  logic [7:0]      slot_base [4];
  logic [3:0]      data_valid;
  logic [3:0]      data_count [4];
  logic            engine_clk;

  always_comb begin
    engine_load[0] = frame_load;
    for (int frame = 1; frame < 4; frame++) begin
      engine_load[frame] = read_enable[frame - 1] & (engine_count[frame - 1] == 4'd7);
    end
    for (int frame = 0; frame < 4; frame++) begin
      case (frame_slot[frame])
        3'd1:    slot_base[frame] = 8'd50;
        3'd2:    slot_base[frame] = 8'd100;
        3'd3:    slot_base[frame] = 8'd150;
        3'd4:    slot_base[frame] = 8'd200;
        default: slot_base[frame] = 8'd0;
      endcase
    end
  end

  // Each frame reads two words a row, the second from the next ring slot (50 words on, or 200 back).
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 4'b0000;
      data_valid <= 4'b0000;
    end else begin
      for (int frame = 0; frame < 4; frame++) begin
        if (engine_load[frame]) begin
          read_enable[frame] <= 1'b1;
        end else if (engine_count[frame] == 4'd15) begin
          read_enable[frame] <= 1'b0;
        end
      end
      data_valid <= read_enable;
    end
  end

  // one gate for the four frames, each keeping its own load condition
  dnr_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_load != 4'b0000 || rst),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    for (int frame = 0; frame < 4; frame++) begin
      if (engine_load[frame]) begin
        engine_wrap[frame] <= (frame_slot[frame] == 3'd4);
        engine_offset[frame] <= frame_offset[frame];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int frame = 0; frame < 4; frame++) begin
      if (engine_load[frame]) begin
        engine_count[frame] <= 4'd0;
        read_address[frame] <= slot_base[frame] + 8'(frame_row[frame]);
      end else if (read_enable[frame]) begin
        engine_count[frame] <= engine_count[frame] + 4'd1;
        if (~engine_count[frame][0]) begin
          read_address[frame] <= read_address[frame] + (engine_wrap[frame] ? 8'd56 : 8'd50);
        end else begin
          read_address[frame] <= read_address[frame] + (engine_wrap[frame] ? 8'd201 : 8'd207);
        end
      end
      data_count[frame] <= engine_count[frame];
    end
  end

  always_ff @(posedge clk) begin
    if (engine_load[3]) begin
      fetched_column_end <= column_end;
      fetched_stripe_end <= stripe_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= 1'b0;
    end else begin
      fetched <= read_enable[3] & (engine_count[3] == 4'd15);
    end
  end

  // ------------------------------------------------------------
  // Row alignment
  // ------------------------------------------------------------

  // Frames 0 and 2 share one aligner and frames 1 and 3 the other. A row is kept in entry r mod 4.
  logic [1:0]         aligner_active;
  logic [119:0]       aligner_word [2];
  logic [3:0]         aligner_count [2];
  logic [3:0]         aligner_offset [2];
  logic [4:0]         lane_sum [2][8];
  logic [3:0]         lane_index [2][8];
  logic [9:0]         lane_value [2][8];
  logic [7:0]         lane_high [2];
  logic [3:0][79:0]   entry [2];
  logic [9:0]         merged [2][8];

  always_comb begin
    for (int aligner = 0; aligner < 2; aligner++) begin
      aligner_active[aligner] = data_valid[aligner] | data_valid[aligner + 2];
      if (data_valid[aligner + 2]) begin
        aligner_word[aligner] = read_data[aligner + 2];
        aligner_count[aligner] = data_count[aligner + 2];
        aligner_offset[aligner] = engine_offset[aligner + 2];
      end else begin
        aligner_word[aligner] = read_data[aligner];
        aligner_count[aligner] = data_count[aligner];
        aligner_offset[aligner] = engine_offset[aligner];
      end
      for (int lane = 0; lane < 8; lane++) begin
        lane_sum[aligner][lane] = 5'(aligner_offset[aligner]) + 5'(lane);
        lane_high[aligner][lane] = (lane_sum[aligner][lane] >= 5'd12);
        lane_index[aligner][lane] = lane_high[aligner][lane] ? 4'(lane_sum[aligner][lane] - 5'd12) : 4'(lane_sum[aligner][lane]);
        lane_value[aligner][lane] = 10'd0;
        for (int sample = 0; sample < 12; sample++) begin
          if (lane_index[aligner][lane] == 4'(sample)) begin
            lane_value[aligner][lane] = aligner_word[aligner][10 * sample +: 10];
          end
        end
        merged[aligner][lane] = lane_high[aligner][lane] ? lane_value[aligner][lane] : entry[aligner][3][10 * lane +: 10];
      end
    end
  end

  for (genvar aligner = 0; aligner < 2; aligner++) begin : g_aligner
    logic             gated_clk;
    logic [3:0][79:0] rows;

    dnr_clock_gate u_gate (
      .clk         (clk),
      .enable      (aligner_active[aligner] | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // the first word of a row fills every lane, the second only the lanes past the group edge
    always_ff @(posedge gated_clk) begin
      if (aligner_active[aligner]) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (~aligner_count[aligner][0] | lane_high[aligner][lane]) begin
            rows[aligner_count[aligner][2:1]][10 * lane +: 10] <= lane_value[aligner][lane];
          end
        end
      end
    end

    assign entry[aligner] = rows;
  end

  // ------------------------------------------------------------
  // Row delivery
  // ------------------------------------------------------------

  logic       delivery_active;
  logic [4:0] delivery_count;
  logic       delivery_clk;
  logic       delivery_aligner;

  always_ff @(posedge clk) begin
    if (rst) begin
      delivery_active <= 1'b0;
      delivery_count <= 5'd0;
      row_valid <= 1'b0;
    end else begin
      if (read_enable[0] & (engine_count[0] == 4'd8)) begin
        delivery_active <= 1'b1;
        delivery_count <= 5'd0;
      end else if (delivery_active) begin
        delivery_count <= delivery_count + 5'd1;
        if (delivery_count == 5'd31) begin
          delivery_active <= 1'b0;
        end
      end
      row_valid <= delivery_active;
    end
  end

  assign delivery_aligner = delivery_count[3];

  dnr_clock_gate u_delivery_gate (
    .clk         (clk),
    .enable      (delivery_active | rst),
    .test_enable (scan_en),
    .gated_clk   (delivery_clk)
  );

  // row 7 of a frame is completed in the cycle in which it is taken
  always_ff @(posedge delivery_clk) begin
    if (delivery_active) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (delivery_count[2:0] == 3'd7) begin
          row_data[10 * lane +: 10] <= merged[delivery_aligner][lane];
        end else begin
          row_data[10 * lane +: 10] <= entry[delivery_aligner][delivery_count[1:0]][10 * lane +: 10];
        end
      end
    end
  end

endmodule
