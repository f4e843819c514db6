# ==============================================================
# rvt.tcl
# RVT cells where the routed slack allows
# ==============================================================

set input_db $::env(FLOW_DIR)/route.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The router's own extraction options come from the make include.
set extract_options [expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : {}}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
write_spef $flow_dir/rvt_routed.spef
read_spef  $flow_dir/rvt_routed.spef

# --------------------------------------------------------------
# Candidates
# --------------------------------------------------------------

# RVT twins have the footprint and pins of the LVT cells and about 5% less internal power, so a swap needs no
# new wires. The clock tree, its gates and the macro feeds keep LVT, so that insertion delay and skew stay as
# built, and the spare cells keep theirs.
proc clock_cell {inst} {
    set name [$inst getName]
    expr {[string match clkbuf* $name] || [string match *_clock $name]
          || [string match ICG* [[$inst getMaster] getName]]}
}

proc worst_slack_of {name} {
    set worst 1e9
    foreach pin [get_pins -quiet $name/*] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc vt_counts {block} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} { dict incr counts $flavor }
    }
    return $counts
}

set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} continue
    if {[clock_cell $inst] || [string match spare* [$inst getName]]} continue
    if {[llength [get_lib_cells -quiet */$twin]] == 0} continue
    lappend candidates [list [$inst getName] $master $twin]
}
puts "rvt: before, setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps,\
      [llength $candidates] LVT cells may take RVT, threshold voltages [vt_counts $block]"

# --------------------------------------------------------------
# Swaps
# --------------------------------------------------------------

# Cells are taken in passes of falling slack at the 1.25 GHz grade, whose paths bind both grades. The kept
# slack covers the 4 to 5 ps that the incremental route and the sign-off extraction move setup by, and the
# cells of any path that falls under it go back to LVT for good. A swapped flop also changes the load on its
# leaf of the tree, which moves the clock of paths that hold no swapped cell, so the stage can end a few
# picoseconds under the kept slack; the routed repair that follows closes them.
set keep_slack 12
set steps      {200 140 100 70 50 35 25}

set swapped [dict create]
foreach step $steps {
    set threshold [expr {$keep_slack + $step}]
    set rest  {}
    set count 0
    foreach entry $candidates {
        lassign $entry name master twin
        if {[worst_slack_of $name] >= $threshold} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
            dict set swapped $name $entry
            incr count
        } else {
            lappend rest $entry
        }
    }
    set candidates $rest

    set back 0
    for {set round 0} {$round < 10} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                       -slack_max $keep_slack]
        set undone 0
        foreach path $paths {
            foreach point [get_property $path points] {
                set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
                if {![dict exists $swapped $name]} continue
                lassign [dict get $swapped $name] name master twin
                replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
                dict unset swapped $name
                incr undone
            }
        }
        incr back $undone
        if {$undone == 0} break
    }
    puts "rvt: above [format %.0f $threshold] ps, $count swapped, $back set back,\
          setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
}

puts "rvt: after, [dict size $swapped] cells to RVT, setup WNS [format %.1f [sta::worst_slack -max]] ps,\
      hold WNS [format %.1f [sta::worst_slack -min]] ps, threshold voltages [vt_counts $block]"

write_db  $flow_dir/rvt.odb
write_def $flow_dir/rvt.def
