# ==============================================================
# synth.tcl
# gatesyn script for saltarello_dnr
# ==============================================================

lassign $argv out_dir file_list sdc_file threads

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------

# LVT first, so that flops, clock gates and buffers come from it; macros last.
foreach vt {LVT RVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Only flops with a scan twin, and no cells that crowd the pin tracks.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN*_R DFFLQ* DFFASR* DHL* DLL* SDF* ICG*}

# --------------------------------------------------------------
# Sources and settings
# --------------------------------------------------------------

set_thread_count $threads
set_flatten_separator /

set sources {}
set includes {}
set handle [open $file_list]
foreach word [split [read $handle]] {
    if {$word eq "" || [string match "//*" $word]} continue
    if {[string match "+incdir+*" $word]} {
        lappend includes [string range $word 8 end]
    } else {
        lappend sources $word
    }
}
close $handle

# The register file has a simulation model only, so it is linked from its Liberty view.
set model_sources [lsearch -all -inline -not -glob $sources */macros/*]
set options [list -top saltarello_dnr -blackbox fakeregfile_128x64]
foreach folder $includes { lappend options -include $folder }

# For the cell count by unit, every module is kept, with logic optimised across its borders.
if {[info exists ::env(SYNTH_BY_UNIT)]} {
    set_keep_hierarchy -all -across
}
read_rtl {*}$options {*}$model_sources

# Every register of the RTL stays, so that sign-off can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical *u_icg*]

# --------------------------------------------------------------
# Build
# --------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist -flat $out_dir/synth.v
