// ============================================================
// dnr_pkg.sv
// Shared sizes and block token of saltarello_dnr
// ============================================================

package dnr_pkg;

  // sizes
  localparam int LANES        = 8;
  localparam int SAMPLE_BITS  = 10;
  localparam int COEF_BITS    = 16;
  localparam int OUT_BITS     = 12;

  // ------------------------------------------------------------
  // Blend and drain schedule
  // ------------------------------------------------------------

  // drain pipeline: field, numerator, then two quotient bits a stage
  localparam int DRAIN_DIVIDE_STAGES = SAMPLE_BITS / 2;
  localparam int DRAIN_STAGES        = 2 + DRAIN_DIVIDE_STAGES;

  // block token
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
    logic [7:0]  noise;
    logic [31:0] weights;
  } blk_token_t;

  // ----------------------------------------------------------
  // Forward schedule
  // ----------------------------------------------------------

  // forward engine latency
  localparam int FWD_DEPTH      = 3;

  // Cube write of column 0 of frame 0, counted from row 0 of frame 0 entering the row engine. Row 7 enters
  // in cycle 7 and is written to the transpose array FWD_DEPTH cycles later. Column 0 is read in the next
  // cycle and held one cycle in the read register, and the column engine output drives the cube write.
  localparam int FWD_CUBE_WRITE = 7 + FWD_DEPTH + 1 + 1 + FWD_DEPTH;

  // ----------------------------------------------------------
  // Temporal and inverse schedule
  // ----------------------------------------------------------

  // Cycles count from the block's t = 0. Cube word (f, c) is written at W + 8f + c and read at S + 4c + f, and the
  // block two slots later rewrites it 64 cycles after its own write.

  // cube write of frame 0 column 0 (W)
  localparam int CUBE_WRITE_START      = FWD_CUBE_WRITE;

  // temporal start window, frame 3 column 0 and frame 0 column 7
  localparam int TEMPORAL_START_LOW    = CUBE_WRITE_START + 7 * 3 + 1;
  localparam int TEMPORAL_START_HIGH   = CUBE_WRITE_START + 2 * 32 - 3 * 7 - 1;

  // Temporal start (S), the first cycle that the window allows, which keeps the block's latency lowest. The
  // cube assertions check the read and write order in every block.
  localparam int TEMPORAL_START        = TEMPORAL_START_LOW;

  // temporal chain taps, counted from the cube read
  localparam int CUBE_READ_LATENCY     = 1;
  localparam int TEMPORAL_TAP_A        = CUBE_READ_LATENCY + 4;
  localparam int TEMPORAL_TAP_B        = TEMPORAL_TAP_A + 1;
  localparam int TEMPORAL_TAP_C        = TEMPORAL_TAP_B + 1;
  localparam int TEMPORAL_TAP_D        = TEMPORAL_TAP_C + 1;

  // inverse engine register stages
  localparam int INVERSE_DEPTH         = 2;

  // row m read after column 7 arrives, plus 4m
  localparam int INVERSE_ROW_READ      = INVERSE_DEPTH + 1;

  // row read to row delivery, with one cycle of wait
  localparam int INVERSE_ROW_LAG       = INVERSE_DEPTH + 3;

  // column 7 arrival to row 0 delivery
  localparam int INVERSE_ROW_FIRST     = INVERSE_ROW_READ + INVERSE_ROW_LAG;

  // column 7 arrival to the token load, after the last row of a block 32 cycles ahead
  localparam int INVERSE_TOKEN_DELAY   = INVERSE_ROW_FIRST - 4;

endpackage
