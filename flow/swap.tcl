# ==============================================================
# swap.tcl
# SLVT cells on the paths that still fail
# ==============================================================

set input_db $::env(FLOW_DIR)/cts.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------
# Limits
# --------------------------------------------------------------

# The specification caps SLVT at 32% of the instances and plans at most 20%. Swaps stop at the plan.
# A path is worked on while its slack is under the target, which covers the few picoseconds that routing
# and extraction take from setup.
set share_limit  0.20
set slack_target 8
set passes       6

# Logic cells, counted as the own SLVT check counts them
proc logic_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        incr count
    }
    return $count
}

proc slvt_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

set cells     [logic_cells $block]
set most      [expr {int($share_limit * $cells)}]
set slvt      [slvt_cells $block]

puts "swap: before, setup WNS [format %.1f [sta::worst_slack -max]] ps,\
      TNS [format %.1f [sta::total_negative_slack -max]] ps, $slvt SLVT of $cells cells"

# --------------------------------------------------------------
# Swaps
# --------------------------------------------------------------

# Each pass takes the worst path of every endpoint under the target and swaps its data cells for their
# SLVT twins, which have the same footprint and pins. Clock tree cells lie on no data path, and the
# spare cells on none either. The hold cells keep their threshold (set_dont_touch): an SLVT hold cell gives
# its endpoint about 17 ps less hold, more than the margin of the tree stage.
for {set pass 1} {$pass <= $passes && $slvt < $most} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $slack_target]
    if {[llength $paths] == 0} break

    set chosen [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            set master [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} continue
            dict set chosen [$inst getName] $twin
        }
    }

    set swapped 0
    dict for {name twin} $chosen {
        if {$slvt >= $most} break
        set lib_cell [lindex [get_lib_cells -quiet */$twin] 0]
        if {$lib_cell eq ""} continue
        replace_cell [get_cells $name] $lib_cell
        incr swapped
        incr slvt
    }
    estimate_parasitics -placement
    puts "swap: pass $pass, [llength $paths] endpoints under $slack_target ps, $swapped cells swapped,\
          setup WNS [format %.1f [sta::worst_slack -max]] ps, $slvt SLVT"
    if {$swapped == 0} break
}

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

set reports $flow_dir/swap_timing.rpt
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports
report_checks -path_delay min -scene ff -group_path_count 5 -digits 1 >> $reports

puts "swap: after, setup WNS [format %.1f [sta::worst_slack -max]] ps,\
      TNS [format %.1f [sta::total_negative_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps,\
      $slvt SLVT of $cells cells ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"

write_db  $flow_dir/swap.odb
write_def $flow_dir/swap.def
