# ==============================================================
# macro_paths.tcl
# Worst macro-launched and macro-captured paths at one corner
# ==============================================================

source [file dirname [info script]]/layout_read.tcl

set corner  $::env(CORNER)
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group [list INVBUF_${vt}_%s_nldm_220122.lib.gz SIMPLE_${vt}_%s_nldm_211120.lib.gz \
                       AO_${vt}_%s_nldm_211120.lib.gz OA_${vt}_%s_nldm_211120.lib.gz SEQ_${vt}_%s_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $corner]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

set clock_tree_built 1
read_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MACRO_SPEF)

# --------------------------------------------------------------
# Paths
# --------------------------------------------------------------

set macro_cells [get_cells -filter "is_memory" *]
if {[llength $macro_cells] == 0} {
    set macro_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_cells [get_cells [$inst getName]]
        }
    }
}
if {[llength $macro_cells] != 9} {
    puts "macro_paths: FAIL [llength $macro_cells] macros found, 9 expected"
    exit 1
}

set delay [expr {$corner eq "FF" ? "min" : "max"}]
foreach {label direction} {launched -from captured -to} {
    set paths [find_timing_paths $direction $macro_cells -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "macro_paths: FAIL no $label path found"
        exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "macro_paths: %s %s %s worst slack %.1f ps from %s to %s" $corner $delay $label $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks $direction $macro_cells -path_delay $delay -format full_clock_expanded -digits 1
}
