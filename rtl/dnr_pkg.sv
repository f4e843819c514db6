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

endpackage
