# ==============================================================
# corners.tcl
# Slow and fast timing scenes after the tree
# ==============================================================

# The set-up reads the slow libraries alone. The fast ones are read beside them, and each corner is then
# timed by its own scene, because a plain second read would take over the delays of every cell.
set slow_libs {}
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group [list INVBUF_${vt}_%s_nldm_220122.lib.gz SIMPLE_${vt}_%s_nldm_211120.lib.gz \
                       AO_${vt}_%s_nldm_211120.lib.gz OA_${vt}_%s_nldm_211120.lib.gz SEQ_${vt}_%s_nldm_220123.lib] {
        lappend slow_libs $lib_dir/asap7sc7p5t_[format $group SS]
        lappend fast_libs $lib_dir/asap7sc7p5t_[format $group FF]
    }
}
foreach lib $fast_libs {
    read_liberty $lib
}

# The macros have one typical view, which serves both corners under its own derate.
foreach macro $macros {
    lappend slow_libs $lib_dir/$macro.lib
    lappend fast_libs $lib_dir/$macro.lib
}

define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
