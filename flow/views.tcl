# ==============================================================
# views.tcl
# Timing model and netlist of the final layout
# ==============================================================

# The constraints choose their reference register from the tree, so the tree is marked built first.
set ::clock_tree_built 1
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
foreach vt {LVT RVT SLVT} {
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

set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# --------------------------------------------------------------
# Views
# --------------------------------------------------------------

# The timer's own settings for the model, if any. The port-arc check writes a second model of each corner
# with gate inputs that share a net timed one at a time, as the Liberty tables and the layout's timing have them.
if {[info exists ::env(MODEL_SETTINGS)]} {
    eval $::env(MODEL_SETTINGS)
}

# The constraints come without set_driving_cell, which the model would count into every arc of the clock.
write_timing_model -scene $corner -library_name ${top}_$corner $views_dir/${top}_$corner.lib

if {$corner eq "SS"} {
    write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $views_dir/$top.v
}
puts "views: $corner written to $views_dir"
