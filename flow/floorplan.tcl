# ==============================================================
# floorplan.tcl
# L outline, macros, pins, taps and scan flops
# ==============================================================

set input_db ""
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# --------------------------------------------------------------
# Area from the netlist
# --------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [master_area [$master getName]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQN* [$master getName]]} { incr flop_count }
    }
}

# Every flop is counted as a scan flop, and the hold buffers at the macro inputs are added.
set scan_growth  [expr {$flop_count * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set hold_buffers 2400
set hold_area    [expr {$hold_buffers * [master_area BUFx2_ASAP7_75t_L]}]

# Spare cell islands, placed after global placement (specification, section 9.4)
set spare_islands 79
set spare_area    [expr {$spare_islands * 1.779}]
set planned_area  [expr {$cell_area + $scan_growth + $hold_area + $spare_area}]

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

puts "floorplan: standard cells         [format %9.1f $cell_area] um2"
puts "floorplan: flops counted as scan  [format %9d $flop_count], +[format %.1f $scan_growth] um2"
puts "floorplan: hold buffers           [format %9d $hold_buffers], +[format %.1f $hold_area] um2"
puts "floorplan: spare islands        [format %9d $spare_islands], +[format %.1f $spare_area] um2"
puts "floorplan: macros                 [format %9.1f $macro_area] um2"
puts "floorplan: bounding box           [format %.2f $width] x [format %.2f $height] um, ratio [format %.3f [expr {$width / $height}]]"
puts "floorplan: notch                  [format %.2f [expr {$width - $arm_width}]] x [format %.2f [expr {$height - $arm_height}]] um"
puts "floorplan: lower arm height       [format %.2f $arm_height] um"
puts "floorplan: L area                 [format %.1f $l_area] um2"
puts "floorplan: planned utilization    [format %.1f [expr {100.0 * ($planned_area + $macro_area) / $l_area}]] %"

initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort $found
}

proc put_macro {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set ram_width  16.72
set ram_height 84.0
set vec_height 42.0
set rf_width   8.36
set rf_height  33.6
set halo       2.0
set channel    20.0
set rf_channel 10.0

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
    set x [expr {$x - $ram_width - $channel}]
}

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

# --------------------------------------------------------------
# Taps and grid
# --------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
source [file dirname [info script]]/pdn.tcl

# The M2 rail on the notch edge ends 18 nm short of the inner corner, so its end-of-line keep-out reaches
# into the area outside the die, which the router's final check reports. It is cut back to its last via.
set corner_x [expr {round($arm_width * $dbu)}]
set corner_y [expr {round($arm_height * $dbu)}]
set rails_cut 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set rails {}
        set via_ends {}
        foreach box [$swire getWires] {
            if {[$box xMax] < $corner_x - 100 || [$box xMax] >= $corner_x} continue
            if {[$box yMin] >= $corner_y || [$box yMax] <= $corner_y} continue
            if {[$box isVia]} {
                lappend via_ends [$box xMax]
            } elseif {[[$box getTechLayer] getName] eq "M2"} {
                lappend rails $box
            }
        }
        if {![llength $via_ends]} continue
        foreach box $rails {
            set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [tcl::mathfunc::max {*}$via_ends] [$box yMax]]
            set type  [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire {*}$shape $type
            incr rails_cut
        }
    }
}
puts "floorplan: rails cut at the corner  [format %9d $rails_cut]"

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# The pins keep the places of release 1.x, which the SoC's routing to the block follows. They were placed
# there on the west edge below the window memories (inputs) and on the south edge west of the blend memories
# (the rest), and flow/pins.txt holds them.
set pin_file [file join [file dirname [info script]] pins.txt]
set placed_pins 0
set handle [open $pin_file]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed_pins
}
close $handle
set port_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr port_count }
}
if {$placed_pins != $port_count} {
    error "floorplan: $placed_pins pins in $pin_file, $port_count ports in the design"
}
puts "floorplan: pins placed from pins.txt [format %9d $placed_pins]"

# --------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------

source [file dirname [info script]]/scan.tcl
swap_scan_flops

write_db  $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
