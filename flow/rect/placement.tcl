# ==============================================================
# placement.tcl
# Bit-slice lanes and placement density of the rectangle
# ==============================================================

# Lane origins as shares of the box. The forward lane takes the 50.6 um of rows below the window memories.
# The inverse lane stands above the blend memories, east of the vector memory's halo, with fewer words a row
# than in the L so that it fits the 61 um there.
#
#   lane   x       y
set slice_lanes {
    forward   0.03    0.10
    inverse   0.7027  0.645
}
#   lane      pattern                words per row
set slice_groups {
    forward   *u_dct_row*stage*      11
    forward   *u_row_tr*cell*        16
    forward   *u_dct_col*stage*      14
    inverse   *u_idct*stage*         10
    inverse   *u_idct*cell*          13
}

set place_density 0.60

# Pitch of the spare islands' grid. At the L's 17 um the rectangle got 65 islands, 1.44% of the routed cell area,
# so the pitch is 16 um, which gives 78.
set spare_pitch 16.0
