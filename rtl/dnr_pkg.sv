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

endpackage
