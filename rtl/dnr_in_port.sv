// ============================================================
// dnr_in_port.sv
// Input skid buffer and packet type decode
// ============================================================

module dnr_in_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         s_valid,
  output logic         s_ready,
  input  logic [127:0] s_data,
  input  logic [1:0]   s_user,
  input  logic         s_last,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic         sample_valid,
  input  logic         sample_ready,
  output logic         record_valid,
  input  logic         record_ready,
  output logic         config_valid,
  input  logic         config_ready,
  input  logic         fill_next,
  output logic         error,
  output logic         idle
);

  // ------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------

  logic         head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_user;
  logic         head_last;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [1:0]   spare_user;
  logic         spare_last;
  logic         head_room;
  logic         accept;
  logic         pop;
  logic         reserved;
  logic         fill_hold;

  // the input is held off while a unit completes a short packet with zero beats
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_hold <= 1'b0;
    end else begin
      fill_hold <= fill_next;
    end
  end

  assign s_ready = ~spare_valid & ~fill_hold;
  assign accept = s_valid & s_ready;
  assign head_room = ~head_valid | pop;

  // occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_room) begin
      head_valid <= spare_valid | accept;
      spare_valid <= 1'b0;
    end else if (~spare_valid) begin
      spare_valid <= accept;
    end
  end

  // Both registers load the port whenever they have room, so the port valid reaches only the occupancy flops.
  // The contents of an empty register are never used.
  always_ff @(posedge clk) begin
    if (~spare_valid) begin
      spare_data <= s_data;
      spare_user <= s_user;
      spare_last <= s_last;
    end
  end

  always_ff @(posedge clk) begin
    if (head_room) begin
      if (spare_valid) begin
        head_data <= spare_data;
        head_user <= spare_user;
        head_last <= spare_last;
      end else begin
        head_data <= s_data;
        head_user <= s_user;
        head_last <= s_last;
      end
    end
  end

  // held beat stays until it leaves
  head_hold : assert property (
    @(posedge clk) disable iff (rst)
    head_valid && !pop |=> head_valid && $stable({head_data, head_user, head_last})
  );

  // ------------------------------------------------------------
  // Packet type decode
  // ------------------------------------------------------------

  assign beat_data = head_data;
  assign beat_last = head_last;

  assign sample_valid = head_valid & (head_user == 2'd0);
  assign record_valid = head_valid & (head_user == 2'd1);
  assign config_valid = head_valid & (head_user == 2'd2);
  assign reserved = head_valid & (head_user == 2'd3);

  assign pop = (sample_valid & sample_ready) | (record_valid & record_ready) | (config_valid & config_ready) | reserved;

  // reserved beats are taken and dropped
  assign error = reserved;
  assign idle = ~head_valid;

endmodule
