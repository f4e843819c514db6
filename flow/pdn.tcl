# ==============================================================
# pdn.tcl
# Power grid from M1 rails to M9 straps
# ==============================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Core grid
# --------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 1.50
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.80 -offset 3.00
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch  8.00 -offset 3.00
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 16.00 -offset 6.00

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the V6 and V8 cut spacing, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

# The memories draw most of the power through their M4 rails, so each one carries its own dense M5 to M7
# straps. Every M5 strap drops a via onto every M4 supply rail it crosses, and M7 reaches the core M8.
define_pdn_grid -macro -name macros -cells $macros -halo {2 2 2 2} -voltage_domains CORE

add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.600 -pitch 1.824 -offset 0.60
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.384 -pitch 2.160 -offset 0.60
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.160 -pitch 4.320 -offset 0.60

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# pdngen leaves a thin M8 strip without vias, and its pin, along the notch edge of the lower arm, too close
# to the notch. Every M8 shape and pin lower than a strap is removed.
set strap_width [expr {round(1.6 * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            if {[$box getDY] < $strap_width} { odb::dbSBox_destroy $box }
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            set kept {}
            set thin 0
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getName] eq "M8" && [$box getDY] < $strap_width} {
                    incr thin
                } else {
                    lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {$thin == 0} continue
            odb::dbBPin_destroy $pin
            set pin [odb::dbBPin_create $port]
            foreach shape $kept { odb::dbBox_create $pin {*}$shape }
            $pin setPlacementStatus FIRM
        }
    }
}

# The kit's technology gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
