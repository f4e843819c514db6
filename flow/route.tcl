# ==============================================================
# route.tcl
# Global route, repair and detailed route
# ==============================================================

set input_db $::env(FLOW_DIR)/swap.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Macro pin edges
# --------------------------------------------------------------

# Where an M5 track crosses a memory's M4 pins, the router drops vias onto them whose M4 cover reaches the
# memory's own supply rails, 24 nm behind the pins. An M5 blockage over each pin column keeps the access
# on M4 and below.
set dbu [$block getDbUnitsPerMicron]
set m5  [[ord::get_db_tech] findLayer M5]
set reach [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set left  ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {$left eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
        } else {
            set left   [expr {min($left, [$box xMin])}]
            set bottom [expr {min($bottom, [$box yMin])}]
            set right  [expr {max($right, [$box xMax])}]
            set top    [expr {max($top, [$box yMax])}]
        }
    }
    odb::dbObstruction_create $block $m5 [expr {$left - $reach}] $bottom [expr {$right + $reach}] $top
}

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $flow_dir/route_congestion.rpt
estimate_parasitics -global_routing

puts "route: global, setup WNS [format %.1f [sta::worst_slack -max]] ps,\
      TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# --------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------

set setup_margin 5
set hold_margin  16

global_route -start_incremental

# Under the constraints' case analysis the timer checks no slew on the scan enable's buffer tree, which
# sign-off checks in both modes, so the case is lifted for the design-rule repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# On global routes the repair would otherwise size every cell together, also on paths that met: in release
# 2.0 it resized 4,346 cells and added 1,047 buffers for 18 failing endpoints. The router's own option that
# holds it to the cells of the failing paths comes from the make include.
set repair_options [expr {[info exists ::env(REPAIR_ARGS)] ? $::env(REPAIR_ARGS) : {}}]
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
puts "route: repaired, setup WNS [format %.1f [sta::worst_slack -max]] ps,\
      TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------

detailed_route -output_drc $flow_dir/route_drc.rpt -verbose 1

set antenna_faults [check_antennas -report_file $flow_dir/route_antenna.rpt]
puts "route: [llength [$block getInsts]] cells, antenna violations $antenna_faults"

write_db  $flow_dir/route.odb
write_def $flow_dir/route.def
