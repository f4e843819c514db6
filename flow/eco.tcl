# ==============================================================
# eco.tcl
# Timing repair on the routed layout
# ==============================================================

set input_db $::env(FLOW_DIR)/rvt.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# The router's own extraction options come from the make include.
set extract_options [expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : {}}]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc report_slack {step} {
    puts "eco: $step, setup WNS [format %.1f [sta::worst_slack -max]] ps,\
          TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps,\
          TNS [format %.1f [sta::total_negative_slack -min]] ps"
}

# --------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------

extract_parasitics -ext_model_file $rules {*}$extract_options
write_spef $flow_dir/eco_routed.spef
read_spef  $flow_dir/eco_routed.spef
report_slack routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

# The incremental session drops parasitics that are only extracted, so the repair times the routed
# nets from the SPEF file just read. Detailed routing takes 4 to 5 ps of hold from the estimate on
# global routes. The hold margin here is kept below that of the routing stage, because padding the
# whole routed layout up to it again took over 1,000 buffers and several ps of setup slack (run R12).
set setup_margin 5
set hold_margin  12

global_route -start_incremental

# A memory input net that the tree stage left alone can still pass its transition limit after routing: a
# write-data net of the rectangle's window memories came to 251 ps (run R31). Such nets get a buffer here.
source [file dirname [info script]]/macro_inputs.tcl
set macro_slew_trigger 200.0
puts "eco: [buffer_macro_inputs $macro_slew_trigger routed_] memory input nets over\
      [format %.0f $macro_slew_trigger] ps buffered"

# The scan enable's tree is a constant under the constraints, so its case is lifted for the design-rule
# repair (as in the routing stage).
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin

# The repair would also pad the endpoints that already meet the margin, for coupling and variation that the
# margin carries: in release 3.0 that was 1,316 buffers at this stage for one endpoint under the margin
# (specification, section 15). The router's own option that holds it to the endpoints under the margin comes
# from the make include.
set hold_options [expr {[info exists ::env(HOLD_ARGS)] ? $::env(HOLD_ARGS) : {}}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental

# --------------------------------------------------------------
# Incremental route
# --------------------------------------------------------------

detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1

extract_parasitics -ext_model_file $rules {*}$extract_options
write_spef $flow_dir/eco.spef
read_spef  $flow_dir/eco.spef
report_slack rerouted
puts "eco: [llength [$block getInsts]] cells"

write_db  $flow_dir/eco.odb
write_def $flow_dir/eco.def
