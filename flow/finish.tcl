# ==============================================================
# finish.tcl
# Filler, final checks and final layout
# ==============================================================

set input_db $::env(FLOW_DIR)/eco.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Filler
# --------------------------------------------------------------

# Decap cells are left out, because added behind the router they can break the spacing to its wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# --------------------------------------------------------------
# Final checks
# --------------------------------------------------------------

drt::check_drc -output_file $flow_dir/final_drc.rpt
set route_faults [regexp -all {violation type} [read [open $flow_dir/final_drc.rpt]]]
set antenna_faults [check_antennas -report_file $flow_dir/final_antenna.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

# The extraction drops the router's patches, so the layout is written first.
write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
# Filler and tap cells have no function, so the netlist leaves them out.
write_verilog -remove_cells {FILLER* TAPCELL*} $flow_dir/final.v

# --------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------

# The router's own extraction options come from the make include.
set extract_options [expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : {}}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
write_spef $flow_dir/final.spef
read_spef  $flow_dir/final.spef

set reports $flow_dir/final_timing.rpt
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports
report_checks -path_delay min -scene ff -group_path_count 10 -digits 1 >> $reports
report_clock_skew -digits 1 >> $reports
report_clock_latency -digits 1 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_design_area

puts "finish: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps,\
      hold WNS [format %.1f [sta::worst_slack -min]] ps"
puts "finish: [llength [$block getInsts]] instances, router violations $route_faults, antenna violations $antenna_faults"
