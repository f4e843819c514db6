# ==============================================================
# view_timing.tcl
# Timing of the layout or its model at one corner
# ==============================================================

set corner    $::env(VIEW_CORNER)
set job       $::env(VIEW_JOB)
set out_dir   $::env(VIEW_OUT)
set label     $::env(VIEW_LABEL)
set top       saltarello_dnr
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros    {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# The thread count is given on the command line (-threads).

proc fail {text} {
    puts "timing: FAIL, $text"
    exit 1
}

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

if {$job eq "model_arcs"} {
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(VIEW_NETLIST)
    link_design ${top}_view
} else {
    foreach vt {LVT RVT SLVT} {
        foreach group [list INVBUF_${vt}_%s_nldm_220122.lib.gz SIMPLE_${vt}_%s_nldm_211120.lib.gz \
                           AO_${vt}_%s_nldm_211120.lib.gz OA_${vt}_%s_nldm_211120.lib.gz SEQ_${vt}_%s_nldm_220123.lib] {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $corner]
        }
    }
    foreach macro $macros {
        read_liberty $lib_dir/$macro.lib
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design $top
    read_spef $::env(VIEW_SPEF)
}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

# For the reports the mode's own constraints are taken as signed off, with budgets from the mean clock
# arrival. For the arcs every port is timed against the clock port itself with no uncertainty, which is
# what a timing model holds, and both sessions get the same ideal input edges and output load.
if {$job eq "report"} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
} elseif {$job eq "layout_arcs"} {
    set ::clock_tree_built 0
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
    set_propagated_clock [all_clocks]

    # The model's delay arcs are nominal and its checks carry the block's derates, so the cell is given the
    # mode's global derates, as the top will.
    foreach line [split [read [open $::env(VIEW_SDC)]] \n] {
        if {[regexp {^\s*set_timing_derate\s+[^\[$]*$} $line]} { eval $line }
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} { lappend data_inputs $port }
}
if {$job ne "report"} {
    set_input_delay 0 -clock clk $data_inputs
    set_output_delay 0 -clock clk [all_outputs]
    set_load $::env(VIEW_LOAD) [all_outputs]
}

set period [get_property [get_clocks clk] period]

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

proc slack_of {paths} {
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

if {$job eq "report"} {
    set side [expr {$corner eq "FF" ? "min" : "max"}]
    set check [expr {$side eq "min" ? "hold" : "setup"}]
    set flops {}
    set macro_cells {}
    foreach cell [all_registers -cells] {
        if {[get_property $cell ref_name] in $macros} {
            lappend macro_cells $cell
        } else {
            lappend flops $cell
        }
    }
    if {[llength $macro_cells] != 9} {
        fail "[llength $macro_cells] macros found, 9 expected"
    }

    # Path groups
    group_path -name input -from [all_inputs]
    group_path -name output -to [all_outputs]
    group_path -name macro -from $macro_cells
    group_path -name macro -to $macro_cells
    group_path -name reg2reg -from $flops -to $flops

    set summary [open $out_dir/timing_${label}.txt w]
    set rpt $out_dir/timing_${label}.rpt
    set total_tns 0.0
    set total_count 0
    set total_wns ""
    foreach group {input output reg2reg macro} {
        set worst [slack_of [find_timing_paths -path_delay $side -path_group $group -group_path_count 1]]
        if {$worst eq ""} {
            fail "path group $group has no path"
        }
        set failing [find_timing_paths -path_delay $side -path_group $group -group_path_count 1000000 \
                         -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $failing { set tns [expr {$tns + [get_property $path slack]}] }
        set line [format "timing: %s %s %-7s %-7s wns %9.2f tns %10.2f violating %d" $corner \
                      $::env(VIEW_MODE) $check $group $worst $tns [llength $failing]]
        puts $line
        puts $summary $line
        set total_tns [expr {$total_tns + $tns}]
        incr total_count [llength $failing]
        if {$total_wns eq "" || $worst < $total_wns} { set total_wns $worst }
        report_checks -path_delay $side -path_group $group -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 2 >> $rpt
    }
    set line [format "timing: %s %s %-7s %-7s wns %9.2f tns %10.2f violating %d" $corner $::env(VIEW_MODE) \
                  $check all $total_wns $total_tns $total_count]
    puts $line
    puts $summary $line

    # Clock arrival at the port registers, the mean of early and late
    set port_registers {}
    foreach port $data_inputs {
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
            lappend port_registers [get_full_name [[get_property $path endpoint] instance]]
        }
    }
    foreach port [all_outputs] {
        foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1] {
            set start [get_property $path startpoint]
            if {![$start is_top_level_port]} { lappend port_registers [get_full_name [$start instance]] }
        }
    }
    # Clock gates whose enables take a port are no registers: their clock runs ahead of the registers', and
    # they are counted apart.
    set arrivals {}
    set gates 0
    foreach name [lsort -unique $port_registers] {
        set cell [get_cells $name]
        if {[get_property $cell ref_name] in $macros} continue
        if {[string match ICG* [get_property $cell ref_name]]} {
            incr gates
            continue
        }
        foreach pin [get_pins -quiet $name/CLK] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq ""} continue
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $arrivals]} {
        fail "no clock arrival at a port register"
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "latency: %s %s port registers %d min %.1f mean %.1f max %.1f, all registers mean %.1f, %d clock gates at ports left out" \
                  $corner $::env(VIEW_MODE) [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
                  [mean_clock_arrival clk] $gates]
    puts $line
    puts $summary $line
    close $summary

    if {[info exists ::env(VIEW_SDC_OUT)] && $corner eq "SS"} {
        write_sdc -digits 4 $::env(VIEW_SDC_OUT)
    }
    exit 0
}

# --------------------------------------------------------------
# Port arcs
# --------------------------------------------------------------

# Each line holds the port, the kind of arc and its worst value in ps: setup and hold constraints of an
# input against the rising clock, latest and earliest clock to output.
set table [open $out_dir/arcs_${label}.txt w]
puts $table "# port kind ps ($label, period $period)"
set count 0
foreach port $data_inputs {
    set name [get_full_name $port]
    set setup [slack_of [find_timing_paths -from $port -path_delay max -group_path_count 1]]
    set hold [slack_of [find_timing_paths -from $port -path_delay min -group_path_count 1]]
    if {$setup ne ""} { puts $table [format "%s setup %.2f" $name [expr {$period - $setup}]]; incr count }
    if {$hold ne ""} { puts $table [format "%s hold %.2f" $name [expr {-$hold}]]; incr count }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set late [slack_of [find_timing_paths -to $port -path_delay max -group_path_count 1]]
    set early [slack_of [find_timing_paths -to $port -path_delay min -group_path_count 1]]
    if {$late ne ""} { puts $table [format "%s clock_to_out_max %.2f" $name [expr {$period - $late}]]; incr count }
    if {$early ne ""} { puts $table [format "%s clock_to_out_min %.2f" $name $early]; incr count }
}
close $table
puts "arcs: $label, $count arcs"
exit 0
