// ============================================================
// slot_stall.sv
// Directed output stall for the sequencer slot rule
// ============================================================

`timescale 1ns / 1ps

module slot_stall;

  localparam int TileBeats   = 128;
  localparam int FirstGroups = 3;
  localparam int HoldCycles  = 256;

  saltarello_dnr_tb tb ();

  // ----------------------------------------------------------
  // Input packets
  // ----------------------------------------------------------

  int tile_in     = -1;
  int groups_in   = 0;
  bit packet_open = 1'b0;
  int beats_out   = 0;

  always @(posedge tb.clk) begin
    if (tb.rst_n !== 1'b1) begin
      tile_in     = -1;
      groups_in   = 0;
      packet_open = 1'b0;
      beats_out   = 0;
    end else begin
      if (tb.s_axis_tvalid === 1'b1 && tb.s_axis_tready === 1'b1) begin
        if (!packet_open && tb.s_axis_tuser == 2'd1) begin
          tile_in++;
          groups_in = 0;
        end
        if (tb.s_axis_tlast === 1'b1 && tb.s_axis_tuser == 2'd0) groups_in++;
        packet_open = tb.s_axis_tlast !== 1'b1;
      end
      if (tb.m_axis_tvalid === 1'b1 && tb.m_axis_tready === 1'b1) beats_out++;
    end
  end

  // ----------------------------------------------------------
  // Directed stall
  // ----------------------------------------------------------

  // Output ready is held low from the first beat of tile n until the input has taken the records of tile n + 2 and
  // the three groups that its first block reads, and HoldCycles more. Tile n then still occupies the slot of tile
  // n + 2 while that block is otherwise ready, so only the slot rule holds it, whatever the seed's gaps and stalls.
  bit stall_enable = 1'b1;
  bit stalling     = 1'b0;
  int stall_tile   = -1;
  int stalls       = 0;
  int hold         = 0;
  longint stall_edge;

  initial begin
    int value;

    if ($value$plusargs("directed_stall=%d", value)) stall_enable = value != 0;
  end

  always @(negedge tb.clk) begin
    int next_tile;

    next_tile = beats_out / TileBeats;
    if (!stall_enable || tb.rst_n !== 1'b1) begin
      if (stalling) release tb.m_axis_tready;
      stalling = 1'b0;
    end else if (!stalling) begin
      if (tb.m_axis_tvalid === 1'b1 && beats_out % TileBeats == 0 && next_tile > stall_tile
          && next_tile + 2 < tb.expect_tiles) begin
        force tb.m_axis_tready = 1'b0;
        stalling   = 1'b1;
        stall_tile = next_tile;
        stall_edge = tb.edge_count;
        hold       = HoldCycles;
      end
    end else if (tile_in > stall_tile + 2 || (tile_in == stall_tile + 2 && groups_in >= FirstGroups)) begin
      if (hold > 0) begin
        hold--;
      end else begin
        release tb.m_axis_tready;
        stalling = 1'b0;
        stalls++;
        $display("slot_stall: tile %0d held from cycle %0d to %0d", stall_tile, stall_edge, tb.edge_count);
      end
    end
  end

  // ----------------------------------------------------------
  // Slot rule binds
  // ----------------------------------------------------------

  // Cycles in which the first block of a tile is held by its occupied slot alone. The terms are read from the
  // sequencer, away from the clock edge.
  longint binds = 0;

  always @(negedge tb.clk) begin
    if (tb.rst_n === 1'b1 && tb.dut.u_sequencer.block_index == 7'd0
        && tb.dut.u_sequencer.occupied[tb.dut.u_sequencer.slot]
        && !(tb.dut.u_sequencer.carry_block && tb.dut.u_sequencer.occupied[~tb.dut.u_sequencer.slot])
        && tb.dut.u_sequencer.records_ready && tb.dut.u_sequencer.groups_ready
        && tb.dut.u_sequencer.blend_ready && tb.dut.u_sequencer.spacing == 5'd0) begin
      binds++;
    end
  end

  final begin
    $display("FIGURE slot_stalls %0d", stalls);
    $display("FIGURE slot_rule_binds %0d", binds);
  end

endmodule
