// ============================================================
// dnr_vectors.sv
// Motion record packets and vector memory
// ============================================================

module dnr_vectors (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic [7:0]   width,
  input  logic [7:0]   height,
  output logic         snapshot,
  output logic         snapshot_slot,
  output logic         stripe_start,
  output logic [1:0]   slot_held,
  output logic [1:0]   slot_loaded,
  output logic [1:0]   slot_first_in_stripe,
  output logic [1:0]   slot_last_in_stripe,
  output logic [1:0]   slot_first_in_plane,
  input  logic         release_tile,
  input  logic         release_slot,
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [63:0]  read_data,
  output logic         fill_next,
  output logic         error,
  output logic         idle
);

  typedef enum logic [1:0] {
    WAIT,
    RECEIVE,
    FILL,
    DROP
  } state_t;

  state_t      state;
  logic        slot;
  logic [7:0]  tile_column;
  logic [7:0]  stripe_row;
  logic        first_tile;
  logic        last_tile;
  logic        start;
  logic [6:0]  record_index;
  logic [6:0]  record_last;
  logic        record_final;
  logic        write;
  logic [63:0] record;
  logic [63:0] clamped;
  logic signed [4:0] vector_x [3];
  logic signed [3:0] vector_y [3];
  logic        clamp_error;
  logic        short_packet;
  logic        long_packet;

  // ------------------------------------------------------------
  // Tile position
  // ------------------------------------------------------------

  assign first_tile = (tile_column == 8'd0);
  assign last_tile = (tile_column >= width - 8'd1);
  assign start = (state == WAIT) & beat_valid & ~slot_held[slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_column <= 8'd0;
      stripe_row <= 8'd0;
    end else if (start) begin
      if (last_tile) begin
        tile_column <= 8'd0;
        stripe_row <= (stripe_row + 8'd1 >= height) ? 8'd0 : stripe_row + 8'd1;
      end else begin
        tile_column <= tile_column + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_first_in_stripe[slot] <= first_tile;
      slot_last_in_stripe[slot] <= last_tile;
      slot_first_in_plane[slot] <= first_tile & (stripe_row == 8'd0);
    end
  end

  assign snapshot = start;
  assign snapshot_slot = slot;
  assign stripe_start = start & first_tile;

  // ------------------------------------------------------------
  // Record slots
  // ------------------------------------------------------------

  // 91 records in the first tile of a stripe, else 76
  always_ff @(posedge clk) begin
    if (start) begin
      record_last <= first_tile ? 7'd90 : 7'd75;
    end
  end

  assign record_final = (record_index == record_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_held <= 2'b00;
      slot_loaded <= 2'b00;
      slot <= 1'b0;
    end else begin
      if (start) begin
        slot_held[slot] <= 1'b1;
      end
      if (write & record_final) begin
        slot_loaded[slot] <= 1'b1;
        slot <= ~slot;
      end
      if (release_tile) begin
        slot_held[release_slot] <= 1'b0;
        slot_loaded[release_slot] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------
  // Packet receive
  // ------------------------------------------------------------

  // record writes yield to the sequencer's reads
  assign write = ((state == RECEIVE) & beat_valid | (state == FILL)) & ~read;
  assign beat_ready = (state == DROP) | ((state == RECEIVE) & write & (record_index[0] | record_final));

  assign short_packet = (state == RECEIVE) & beat_ready & beat_last & ~record_final;
  assign long_packet = (state == RECEIVE) & beat_ready & ~beat_last & record_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT;
      record_index <= 7'd0;
    end else begin
      case (state)
        WAIT: begin
          if (start) begin
            state <= RECEIVE;
            record_index <= 7'd0;
          end
        end
        RECEIVE: begin
          if (write) begin
            record_index <= record_index + 7'd1;
            if (short_packet) begin
              state <= FILL;
            end else if (long_packet) begin
              state <= DROP;
            end else if (record_final) begin
              state <= WAIT;
            end
          end
        end
        FILL: begin
          if (write) begin
            record_index <= record_index + 7'd1;
            if (record_final) begin
              state <= WAIT;
            end
          end
        end
        default: begin
          if (beat_valid & beat_last) begin
            state <= WAIT;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  // Vector clamp
  // ------------------------------------------------------------

  assign record = record_index[0] ? beat_data[127:64] : beat_data[63:0];

  always_comb begin
    clamped = 64'd0;
    clamp_error = 1'b0;
    for (int frame = 0; frame < 3; frame++) begin
      vector_x[frame] = record[16 * frame +: 5];
      vector_y[frame] = record[16 * frame + 8 +: 4];
      if (vector_x[frame] > 5'sd8) begin
        vector_x[frame] = 5'sd8;
        clamp_error = 1'b1;
      end else if (vector_x[frame] < -5'sd8) begin
        vector_x[frame] = -5'sd8;
        clamp_error = 1'b1;
      end
      if (vector_y[frame] > 4'sd3) begin
        vector_y[frame] = 4'sd3;
        clamp_error = 1'b1;
      end else if (vector_y[frame] < -4'sd3) begin
        vector_y[frame] = -4'sd3;
        clamp_error = 1'b1;
      end
      clamped[16 * frame +: 5] = vector_x[frame];
      clamped[16 * frame + 8 +: 4] = vector_y[frame];
    end
    clamped[55:48] = record[55:48];
  end

  assign fill_next = short_packet | (state == FILL) & ~(write & record_final);
  assign error = short_packet | long_packet | ((state == RECEIVE) & write & clamp_error);

  // ------------------------------------------------------------
  // Vector memory
  // ------------------------------------------------------------

  dnr_sram_256x64 u_vec (
    .clk        (clk),
    .enable     (read | write),
    .write      (~read),
    .address    (read ? read_address : {slot, record_index}),
    .write_data ((state == FILL) ? 64'd0 : clamped),
    .read_data  (read_data)
  );

  assign idle = (state == WAIT) & (slot_held == 2'b00);

endmodule
