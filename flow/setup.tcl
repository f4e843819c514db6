# ==============================================================
# setup.tcl
# Libraries, design and timing set-up
# ==============================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set flow_dir  $::env(FLOW_DIR)
set sdc_file  $::env(FLOW_SDC)
set macros    {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

set_thread_count $::env(FLOW_THREADS)

# --------------------------------------------------------------
# Slow corner libraries
# --------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

if {$input_db eq ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design saltarello_dnr
} else {
    read_db $input_db
}

read_sdc $sdc_file
source $platform/setRC.tcl

# Only flops with a scan twin, and no small-drive cells, which crowd the pin tracks. SLVT cells come only
# from the swap stage, on the paths that still fail after the clock tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDFL* ICG* *_ASAP7_75t_SL}
