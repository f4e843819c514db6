# ==============================================================
# place.tcl
# Global placement, scan stitch and detailed placement
# ==============================================================

set input_db $::env(FLOW_DIR)/floorplan.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# Slice lanes and placement density of the outline
source [file join $::env(FLOW_OUTLINE) placement.tcl]

# --------------------------------------------------------------
# Bit slices
# --------------------------------------------------------------

source [file dirname [info script]]/slices.tcl

# --------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------

buffer_ports

# buffer_ports passes over an input under case analysis, so the scan enable gets its buffer by hand.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# --------------------------------------------------------------
# Global placement and scan chains
# --------------------------------------------------------------

global_placement -timing_driven -density $place_density

stitch_scan_chains

# --------------------------------------------------------------
# Repair and legal placement
# --------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------
# Placed timing
# --------------------------------------------------------------

estimate_parasitics -placement

set reports $flow_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports

# Stages launched by a macro read start with the read of the typical view derated to the slow corner,
# 334 ps of the period (specification, section 11), so these paths are listed apart.
report_checks -path_delay max -from [get_cells *u_macro] -group_path_count 10 -digits 1 >> $reports

report_wns -digits 1 >> $reports
report_tns -digits 1 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_design_area

sta::with_output_to_variable setup_faults { check_setup -verbose }
if {$setup_faults ne ""} {
    puts $setup_faults
    error "placed design has unconstrained or unclocked endpoints"
}

check_power_grid -net VDD
check_power_grid -net VSS

puts "placed: cells [llength [$block getInsts]], WNS [format %.1f [sta::worst_slack -max]] ps,\
      TNS [format %.1f [sta::total_negative_slack -max]] ps"

write_db      $flow_dir/place.odb
write_def     $flow_dir/place.def
write_verilog $flow_dir/place.v
