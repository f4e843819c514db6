# ==============================================================
# utilization.tcl
# Cell and macro area over the outline
# ==============================================================

source [file dirname [info script]]/layout_read.tcl

# --------------------------------------------------------------
# Area of the outline polygon
# --------------------------------------------------------------

set points [[$block getDieAreaPolygon] getPoints]
set twice_area 0.0
for {set index 0} {$index < [$points size] - 1} {incr index} {
    set here [$points get $index]
    set next [$points get [expr {$index + 1}]]
    set twice_area [expr {$twice_area + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
}
set outline_area [expr {abs($twice_area) / 2.0 / $dbu / $dbu}]

# --------------------------------------------------------------
# Cell and macro area
# --------------------------------------------------------------

# Tap and filler cells are left out, as the floorplan was sized without them.
set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $outline_area}]
puts [format "utilization: %-10s %6d cells %10.1f um2   %d macros %9.1f um2   outline %10.1f um2   %5.1f%%" \
          [file rootname [file tail $layout]] $cells $cell_area $macros $macro_area $outline_area $utilization]

# --------------------------------------------------------------
# Target
# --------------------------------------------------------------

if {[info exists ::env(UTILIZATION_TARGET)]} {
    set target    $::env(UTILIZATION_TARGET)
    set tolerance $::env(UTILIZATION_TOLERANCE)
    if {abs($utilization - $target) > $tolerance} {
        puts [format "utilization: FAIL, %.1f%% is more than %.1f points from %.1f%%" $utilization $tolerance $target]
        exit 1
    }
    puts [format "utilization: PASS, %.1f%% within %.1f points of %.1f%%" $utilization $tolerance $target]
}
