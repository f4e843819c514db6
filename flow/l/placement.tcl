# ==============================================================
# placement.tcl
# Bit-slice lanes and placement density of the L
# ==============================================================

# Lane origins as shares of the bounding box: the forward lane in the left arm below the window memories,
# the inverse lane in the lower arm
#
#   lane   x     y
set slice_lanes {
    left   0.03  0.24
    lower  0.45  0.01
}
#   lane   pattern                words per row
set slice_groups {
    left   *u_dct_row*stage*      11
    left   *u_row_tr*cell*        16
    left   *u_dct_col*stage*      14
    lower  *u_idct*stage*         12
    lower  *u_idct*cell*          16
}

set place_density 0.60

# Pitch of the spare islands' grid: 79 islands over the L, 1.8% of the cell area
set spare_pitch 17.0
