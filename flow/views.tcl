# ==============================================================
# views.tcl
# Hand-off views of the final layout
# ==============================================================

set input_db $::env(FLOW_DIR)/final.odb
source [file dirname [info script]]/setup.tcl

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set top       saltarello_dnr

# --------------------------------------------------------------
# One corner
# --------------------------------------------------------------

# Each corner is written in a session of its own, because with several corners loaded the fast view
# takes the slow clock-to-output and hides hold at the next level.
set corner_libs {}
foreach vt {LVT RVT} {
    foreach group [list INVBUF_${vt}_%s_nldm_220122.lib.gz SIMPLE_${vt}_%s_nldm_211120.lib.gz \
                       AO_${vt}_%s_nldm_211120.lib.gz OA_${vt}_%s_nldm_211120.lib.gz SEQ_${vt}_%s_nldm_220123.lib] {
        lappend corner_libs $lib_dir/asap7sc7p5t_[format $group $corner]
    }
}
if {$corner ne "SS"} {
    foreach lib $corner_libs {
        read_liberty $lib
    }
}
foreach macro $macros {
    lappend corner_libs $lib_dir/$macro.lib
}
define_scene $corner -liberty $corner_libs

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$corner eq "SS"} {
    write_sdc -map_hpins $views_dir/$top.sdc
}

# The timing model would count the driving cell of the clock port into every arc, so the ports are
# driven ideally here.
set_drive 0 [all_inputs]

read_spef $flow_dir/final.spef

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------

write_timing_model -scene $corner -library_name ${top}_$corner $views_dir/${top}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef $views_dir/$top.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/$top.v
    file copy -force $flow_dir/final.spef $views_dir/$top.spef
}
puts "views: $corner written to $views_dir"
