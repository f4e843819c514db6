// ============================================================
// dnr_in_port.sv
// Input skid buffer and packet type decode
// ============================================================

module dnr_in_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         s_offered,
  input  logic         s_open,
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
  logic         spare_take;
  logic         head_take_port;
  logic         head_take_spare;
  logic         spare_clk;
  logic         head_clk;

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

  // Each data register is clocked while the port offers a beat, when the spare moves to the head, and in reset,
  // and loads behind its gate only when a beat enters it. The port valid thus passes a single OR on its way to
  // each gate, whose clock runs well ahead of the registers', and the load selects do not depend on it: in a
  // clocked cycle without the port valid, only the spare can enter the head. The contents of an empty register
  // are never used.
  assign spare_take = s_open & s_ready & ~head_room;
  assign head_take_port = s_open & s_ready & head_room;
  assign head_take_spare = spare_valid & head_room;

  dnr_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (s_offered || rst),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  dnr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (s_offered || head_take_spare || rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (spare_take) begin
      spare_data <= s_data;
      spare_user <= s_user;
      spare_last <= s_last;
    end
  end

  always_ff @(posedge head_clk) begin
    if (head_take_spare) begin
      head_data <= spare_data;
      head_user <= spare_user;
      head_last <= spare_last;
    end else if (head_take_port) begin
      head_data <= s_data;
      head_user <= s_user;
      head_last <= s_last;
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
