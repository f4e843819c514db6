// ============================================================
// dnr_window.sv
// Window memories, group ring and write gating
// ============================================================

module dnr_window (
  input  logic              clk,
  input  logic              rst,
  input  logic              beat_valid,
  output logic              beat_ready,
  input  logic [119:0]      beat_data,
  input  logic              beat_last,
  input  logic              stripe_start,
  input  logic              fetched,
  input  logic              fetched_column_end,
  input  logic              fetched_stripe_end,
  input  logic [3:0]        read_enable,
  input  logic [3:0][7:0]   read_address,
  output logic [3:0][119:0] read_data,
  output logic [9:0]        groups_loaded,
  output logic              stripe_parity,
  output logic              fill_next,
  output logic              error,
  output logic              idle
);

  typedef enum logic [1:0] {
    WAIT,
    WRITE,
    FILL,
    DROP
  } state_t;

  state_t       state;
  logic [2:0]   slot;
  logic [7:0]   slot_base;
  logic [1:0]   frame;
  logic [5:0]   row;
  logic [7:0]   write_address;
  logic         write;
  logic         final_row;
  logic         begin_group;
  logic         stripe_pending;
  logic [1:0]   open_stripes;
  logic [9:0]   frontier_group;
  logic [3:0]   frontier_offset;
  logic         stripe_fetched;
  logic         column_fetched;

  // ------------------------------------------------------------
  // Fetch frontier
  // ------------------------------------------------------------

  // The frontier is the lowest group read by the oldest block column that is not fully fetched.
  assign stripe_fetched = fetched & fetched_stripe_end;
  assign column_fetched = fetched & fetched_column_end;

  always_ff @(posedge clk) begin
    if (rst | stripe_fetched) begin
      frontier_group <= 10'd0;
      frontier_offset <= 4'd6;
    end else if (column_fetched) begin
      if (frontier_offset >= 4'd4) begin
        frontier_group <= frontier_group + 10'd1;
        frontier_offset <= frontier_offset - 4'd4;
      end else begin
        frontier_offset <= frontier_offset + 4'd8;
      end
    end
  end

  // stripes whose records have started and whose blocks are not all fetched
  always_ff @(posedge clk) begin
    if (rst) begin
      open_stripes <= 2'd0;
    end else if (stripe_start & ~stripe_fetched) begin
      open_stripes <= open_stripes + 2'd1;
    end else if (stripe_fetched & ~stripe_start) begin
      open_stripes <= open_stripes - 2'd1;
    end
  end

  // ------------------------------------------------------------
  // Group gating
  // ------------------------------------------------------------

  always_comb begin
    if (stripe_pending) begin
      begin_group = (open_stripes == 2'd1);
    end else begin
      begin_group = ({1'b0, groups_loaded} < {1'b0, frontier_group} + 11'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_pending <= 1'b0;
      stripe_parity <= 1'b0;
    end else if (stripe_start) begin
      stripe_pending <= 1'b1;
    end else if ((state == WAIT) & beat_valid & begin_group & stripe_pending) begin
      stripe_pending <= 1'b0;
      stripe_parity <= ~stripe_parity;
    end
  end

  // ------------------------------------------------------------
  // Group write
  // ------------------------------------------------------------

  always_comb begin
    case (slot)
      3'd1:    slot_base = 8'd50;
      3'd2:    slot_base = 8'd100;
      3'd3:    slot_base = 8'd150;
      3'd4:    slot_base = 8'd200;
      default: slot_base = 8'd0;
    endcase
  end

  // input writes yield to fetch reads of the same memory
  assign write = ((state == WRITE) & beat_valid | (state == FILL)) & ~read_enable[frame];
  assign beat_ready = (state == DROP) | ((state == WRITE) & write);
  assign final_row = (frame == 2'd3) & (row == 6'd49);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT;
      groups_loaded <= 10'd0;
      slot <= 3'd0;
    end else begin
      case (state)
        WAIT: begin
          if (beat_valid & begin_group) begin
            state <= WRITE;
            if (stripe_pending) begin
              groups_loaded <= 10'd0;
              slot <= 3'd0;
            end
          end
        end
        WRITE, FILL: begin
          if (write) begin
            if (final_row) begin
              state <= ((state == WRITE) & ~beat_last) ? DROP : WAIT;
              groups_loaded <= groups_loaded + 10'd1;
              slot <= (slot == 3'd4) ? 3'd0 : slot + 3'd1;
            end else if ((state == WRITE) & beat_last) begin
              state <= FILL;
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

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      frame <= 2'd0;
      row <= 6'd0;
      write_address <= stripe_pending ? 8'd0 : slot_base;
    end else if (write) begin
      if (row == 6'd49) begin
        frame <= frame + 2'd1;
        row <= 6'd0;
        write_address <= slot_base;
      end else begin
        row <= row + 6'd1;
        write_address <= write_address + 8'd1;
      end
    end
  end

  assign error = (state == WRITE) & write & (final_row ^ beat_last);
  assign fill_next = (state == WRITE) & write & beat_last & ~final_row | (state == FILL) & ~(write & final_row);

  // ------------------------------------------------------------
  // Window memories
  // ------------------------------------------------------------

  logic [3:0][127:0] memory_data;
  logic [127:0]      write_data;

  assign write_data = (state == FILL) ? 128'd0 : {8'd0, beat_data};

  dnr_sram_256x128 u_win_cur (
    .clk        (clk),
    .enable     (read_enable[0] | (write & (frame == 2'd0))),
    .write      (~read_enable[0]),
    .address    (read_enable[0] ? read_address[0] : write_address),
    .write_data (write_data),
    .read_data  (memory_data[0])
  );

  dnr_sram_256x128 u_win_ref1 (
    .clk        (clk),
    .enable     (read_enable[1] | (write & (frame == 2'd1))),
    .write      (~read_enable[1]),
    .address    (read_enable[1] ? read_address[1] : write_address),
    .write_data (write_data),
    .read_data  (memory_data[1])
  );

  dnr_sram_256x128 u_win_ref2 (
    .clk        (clk),
    .enable     (read_enable[2] | (write & (frame == 2'd2))),
    .write      (~read_enable[2]),
    .address    (read_enable[2] ? read_address[2] : write_address),
    .write_data (write_data),
    .read_data  (memory_data[2])
  );

  dnr_sram_256x128 u_win_ref3 (
    .clk        (clk),
    .enable     (read_enable[3] | (write & (frame == 2'd3))),
    .write      (~read_enable[3]),
    .address    (read_enable[3] ? read_address[3] : write_address),
    .write_data (write_data),
    .read_data  (memory_data[3])
  );

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      read_data[index] = memory_data[index][119:0];
    end
  end

  assign idle = (state == WAIT);

endmodule
