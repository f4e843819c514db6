# ==============================================================
# floorplan.tcl
# Rectangular outline of the two-pipe SoC, its macros and rows
# ==============================================================

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# The box is fixed by the area limit of 28,000 um2: the largest box of whole sites and rows at about 1.5 by 1
# under it (specification, section 14.1).
set site_width 0.054
set row_height 0.270
set sites      3795
set rows       506

set height     [expr {$rows * $row_height}]
set width      [expr {$sites * $site_width}]
set box_area   [expr {$width * $height}]
set outline    [list 0 0 $width 0 $width $height 0 $height]

puts "floorplan: box                    [format %.2f $width] x [format %.2f $height] um, ratio [format %.3f [expr {$width / $height}]]"
puts "floorplan: box area               [format %.1f $box_area] um2"
puts "floorplan: planned utilization    [format %.1f [expr {100.0 * ($planned_area + $macro_area) / $box_area}]] %"

initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set inner_corner {}

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

# Window memories in mirrored pairs along the north edge, pins facing the two channels
set windows [find_macros fakeram_256x128 *u_window*u_macro]
set x 0.0
foreach {west east} $windows {
    put_macro $west $x [expr {$height - $ram_height}] MY
    set x [expr {$x + $ram_width + $channel}]
    put_macro $east $x [expr {$height - $ram_height}] R0
    set x [expr {$x + $ram_width + 2 * $halo}]
}

# Vector memory east of them, pins facing west across a channel as wide as that of the cube files
set vector_x [expr {$x + $rf_channel}]
foreach name [find_macros fakeram_256x64 *u_vectors*u_macro] {
    put_macro $name $vector_x [expr {$height - $vec_height}] R0
}

# Blend memories flush with the south and east edges, pins facing west
set x [expr {$width - $ram_width}]
foreach name [lreverse [find_macros fakeram_256x128 *u_blend*u_macro]] {
    put_macro $name $x 0 R0
    set blend_west $x
    set x [expr {$x - $ram_width - $channel}]
}

# Cube register files side by side in the centre, east of the column engine and west of the blend memories,
# level with the forward engines, pins facing west
set x [expr {$blend_west - 2 * $halo - $rf_channel - $rf_width}]
set y [expr {($height - $ram_height - 2 * $halo - $rf_height) / 2}]
foreach name [lreverse [find_macros fakeregfile_128x64 *u_cube*u_macro]] {
    put_macro $name $x $y R0
    set x [expr {$x - $rf_width - $rf_channel}]
}

# Pin regions: inputs on the west edge below the window memories, the rest on the south edge
set west_top  [expr {$height - $ram_height - 2 * $halo}]
set south_end [expr {$blend_west - $halo}]

cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
