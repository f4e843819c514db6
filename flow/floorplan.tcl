# ==============================================================
# floorplan.tcl
# Outline, macros, pins, taps and scan flops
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

puts "floorplan: standard cells         [format %9.1f $cell_area] um2"
puts "floorplan: flops counted as scan  [format %9d $flop_count], +[format %.1f $scan_growth] um2"
puts "floorplan: hold buffers           [format %9d $hold_buffers], +[format %.1f $hold_area] um2"
puts "floorplan: spare islands        [format %9d $spare_islands], +[format %.1f $spare_area] um2"
puts "floorplan: macros                 [format %9.1f $macro_area] um2"

# --------------------------------------------------------------
# Outline, macros and rows
# --------------------------------------------------------------

# Macro sizes and spacing in um
set ram_width  16.72
set ram_height 84.0
set vec_height 42.0
set rf_width   8.36
set rf_height  33.6
set halo       2.0
set channel    20.0
set rf_channel 10.0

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

# The outline of the build (FLOW_OUTLINE) places its macros and cuts its rows.
source [file join $::env(FLOW_OUTLINE) floorplan.tcl]

# --------------------------------------------------------------
# Taps and grid
# --------------------------------------------------------------

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
source [file dirname [info script]]/pdn.tcl

# The M2 rail on the notch edge ends 18 nm short of the inner corner, so its end-of-line keep-out reaches
# into the area outside the die, which the router's final check reports. It is cut back to its last via.
if {[llength $inner_corner]} {
    lassign $inner_corner corner_x corner_y
    set corner_x [expr {round($corner_x * $dbu)}]
    set corner_y [expr {round($corner_y * $dbu)}]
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
}

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# Each outline keeps its pin places in its own pins.txt, which the SoC's routing to the block follows. Inputs
# stand on the west edge below the window memories and the rest on the south edge west of the blend memories.
# With FLOW_PIN_REGIONS set, the pins are placed anew in those regions, to write that file.
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    lsort -unique $names
}

if {[info exists ::env(FLOW_PIN_REGIONS)]} {
    set_io_pin_constraint -pin_names [port_names {s_axis_*}] -region left:0-$west_top
    set_io_pin_constraint -pin_names [port_names {clk rst_n m_axis_* status_* scan_*}] -region bottom:0-$south_end
    place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude right:*
} else {
    set pin_file [file join $::env(FLOW_OUTLINE) pins.txt]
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
}

# --------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------

source [file dirname [info script]]/scan.tcl
swap_scan_flops

write_db  $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
