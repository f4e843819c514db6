# ==============================================================
# floorplan.tcl
# L outline of the four-pipe SoC, its macros and rows
# ==============================================================

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# The outline was derived from the netlist at RTL freeze (specification, section 9.2) and is fixed from then
# on in whole sites and rows, so that a later netlist of another size keeps the block's footprint.
set site_width 0.054
set row_height 0.270
set sites      4381
set rows       593
set arm_sites  2629
set arm_rows   327

set height     [expr {$rows * $row_height}]
set width      [expr {$sites * $site_width}]
set arm_height [expr {$arm_rows * $row_height}]
set arm_width  [expr {$arm_sites * $site_width}]
set outline    [list 0 0 $width 0 $width $arm_height $arm_width $arm_height $arm_width $height 0 $height]
set l_area     [expr {$width * $height - ($width - $arm_width) * ($height - $arm_height)}]

puts "floorplan: bounding box           [format %.2f $width] x [format %.2f $height] um, ratio [format %.3f [expr {$width / $height}]]"
puts "floorplan: notch                  [format %.2f [expr {$width - $arm_width}]] x [format %.2f [expr {$height - $arm_height}]] um"
puts "floorplan: lower arm height       [format %.2f $arm_height] um"
puts "floorplan: L area                 [format %.1f $l_area] um2"
puts "floorplan: planned utilization    [format %.1f [expr {100.0 * ($planned_area + $macro_area) / $l_area}]] %"

initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Inner corner of the L
set inner_corner [list $arm_width $arm_height]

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

# Vector memory east of them against the notch, pins facing west
foreach name [find_macros fakeram_256x64 *u_vectors*u_macro] {
    put_macro $name [expr {$arm_width - $ram_width}] [expr {$height - $vec_height}] R0
}

# Cube register files side by side at the inner corner, below the window memories, pins facing west
set x [expr {$arm_width - $halo - $rf_width}]
set y [expr {min($arm_height - $rf_height / 2, $height - $ram_height - 2 * $halo - $rf_height)}]
foreach name [lreverse [find_macros fakeregfile_128x64 *u_cube*u_macro]] {
    put_macro $name $x $y R0
    set x [expr {$x - $rf_width - $rf_channel}]
}

# Blend memories flush with the south and east edges, pins facing west
set x [expr {$width - $ram_width}]
foreach name [lreverse [find_macros fakeram_256x128 *u_blend*u_macro]] {
    put_macro $name $x 0 R0
    set blend_west $x
    set x [expr {$x - $ram_width - $channel}]
}

# Pin regions: inputs on the west edge below the window memories, the rest on the south edge
set west_top  [expr {$height - $ram_height - 2 * $halo}]
set south_end [expr {$blend_west - $halo}]

cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# The grid cannot reach a rail that lies on the notch edge, so the row under the notch ends at the arm.
set notch_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == round($arm_height * $dbu) && [$box xMax] > round($arm_width * $dbu)} {
        lappend notch_rows $row
    }
}
foreach row $notch_rows {
    set box   [$row getBBox]
    set name  [$row getName]
    set site  [$row getSite]
    set orient [$row getOrient]
    set keep  [expr {(round($arm_width * $dbu) - [$box xMin]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$keep > 0} {
        odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $keep [$site getWidth]
    }
}
