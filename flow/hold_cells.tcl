# ==============================================================
# hold_cells.tcl
# The kit's hold cells, placed endpoint by endpoint ahead of the hold repair
# ==============================================================

# The set-up keeps every fractional-drive cell out of the repairs, the kit's hold cells HB1xp67 to HB4xp67
# among them, because on long nets their weak drive breaks the slew limits. Where an endpoint needs much
# hold delay and its setup slack at the slow corner pays for it, one hold cell in front of the endpoint
# gives that delay in less area and power than a chain of buffers (specification, section 15). The cell is
# sized by the delay needed, placed beside the endpoint, so that a macro pin's transition stays short, and
# kept by set_dont_touch, so that later setup and design-rule repairs neither resize nor remove it. The
# hold repair that follows tops up what the hold cells leave, with the buffers of the set-up's list.

# RVT hold cells from the smallest up, with their delay at the fast corner and their worst-edge delay at
# the slow corner (ps) into about 1.5 fF, the load of a register or memory pin and a short wire, from the
# kit's tables. They choose the first size; the timer then checks each cell where it stands.
set hold_cell_sizes {
    HB1xp67_ASAP7_75t_R 20 40
    HB2xp67_ASAP7_75t_R 28 60
    HB3xp67_ASAP7_75t_R 36 80
    HB4xp67_ASAP7_75t_R 45 105
}

# Setup slack at the slow corner that an endpoint keeps after its hold cell: the routing and ECO stages
# still take some of it, and their setup repair must not have to work on a path with a hold cell.
set hold_cell_setup_keep 50
# Endpoints with this much setup slack to spare, the scan inputs among them, get a hold cell with more
# delay than the placement estimate asks for, because routing and the clock wires move their hold by
# several picoseconds and each shortfall would cost a buffer of its own in a later stage.
set hold_cell_ample_setup 200
set hold_cell_extra       10

proc hold_cell_size_list {} {
    global hold_cell_sizes
    set sizes {}
    foreach {master fast slow} $hold_cell_sizes { lappend sizes [list $master $fast $slow] }
    return $sizes
}

# Index of the smallest size that gives the delay, or of the largest if none does
proc hold_cell_choose {delay} {
    set index 0
    foreach size [hold_cell_size_list] {
        lassign $size master fast slow
        if {$fast >= $delay} { return $index }
        incr index
    }
    return [expr {$index - 1}]
}

# Hold-repair cells of the layout by master: the flow's own hold cells and the router's hold buffers
proc count_hold_cells {block label} {
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^hold(\d|_cell)} [$inst getName]]} continue
        dict incr counts [[$inst getMaster] getName]
    }
    set total 0
    set parts {}
    foreach master [lsort [dict keys $counts]] {
        lappend parts "$master [dict get $counts $master]"
        incr total [dict get $counts $master]
    }
    puts "$label, $total hold-repair cells: [join $parts {, }]"
}

# The database's pin for a timer's pin name. The two write hierarchical names apart (escaped or not), so
# instances are looked up by their names without escapes.
proc hold_cell_endpoint_iterm {block name} {
    global hold_cell_insts
    if {![info exists hold_cell_insts]} {
        array set hold_cell_insts {}
        foreach inst [$block getInsts] {
            set hold_cell_insts([string map {\\ {}} [$inst getName]]) $inst
        }
    }
    set plain [string map {\\ {}} $name]
    set slash [string last / $plain]
    if {$slash < 0} { return "NULL" }
    set key [string range $plain 0 [expr {$slash - 1}]]
    if {![info exists hold_cell_insts($key)]} { return "NULL" }
    return [$hold_cell_insts($key) findITerm [string range $plain [expr {$slash + 1}] end]]
}

proc hold_cell_endpoint_slacks {name} {
    set hold  [find_timing_paths -to [get_pins $name] -path_delay min -scene ff -group_path_count 1]
    set setup [find_timing_paths -to [get_pins $name] -path_delay max -scene ss -group_path_count 1]
    set hold_slack  [expr {[llength $hold]  ? [get_property [lindex $hold 0] slack]  : 1e9}]
    set setup_slack [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : 1e9}]
    list $hold_slack $setup_slack
}

proc place_hold_cells {hold_margin} {
    global hold_cell_setup_keep hold_cell_ample_setup hold_cell_extra
    set ::hold_cell_second [dict create]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set sizes [hold_cell_size_list]

    estimate_parasitics -placement
    set paths [find_timing_paths -path_delay min -scene ff -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $hold_margin]

    # One hold cell for each endpoint pin that misses the margin and has the setup slack for it
    set placed {}
    set skipped_setup 0
    set skipped_other 0
    set serial 0
    foreach path $paths {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} { incr skipped_other; continue }
        set name  [get_full_name $pin]
        set iterm [hold_cell_endpoint_iterm $block $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { incr skipped_other; continue }
        set hold_slack  [get_property $path slack]
        set setup_slack [lindex [hold_cell_endpoint_slacks $name] 1]
        set need [expr {$hold_margin - $hold_slack}]
        if {$setup_slack >= $hold_cell_ample_setup} {
            set need [expr {$need + $hold_cell_extra}]
        }
        # The size that gives the delay, or the largest one that the setup slack pays for
        set index [hold_cell_choose $need]
        while {$index >= 0 && $setup_slack - [lindex $sizes $index 2] < $hold_cell_setup_keep} {
            incr index -1
        }
        if {$index < 0} { incr skipped_setup; continue }
        set master [lindex $sizes $index 0]

        lassign [hold_cell_pin_center $iterm] x y
        incr serial
        set cell [insert_buffer -buffer_cell $master -load_pins [list $name] \
                      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                      -buffer_name hold_cell_$serial -net_name hold_cell_net_$serial]
        set inst [$block findInst [get_full_name $cell]]
        lappend placed [list $inst $name $index]
    }
    puts "cts: [llength $paths] endpoints under the hold margin, [llength $placed] hold cells placed,\
          $skipped_setup left to the repair for their setup slack, $skipped_other ports or pins without a net"

    # Each cell checked where it stands: one size up where the endpoint still misses the margin and setup
    # pays for it, one size down where setup falls under what it keeps, and a second hold cell in front of
    # the first where the largest one is not enough.
    set largest [expr {[llength $sizes] - 1}]
    for {set pass 1} {$pass <= 3} {incr pass} {
        estimate_parasitics -placement
        set up 0
        set down 0
        set added 0
        set rest {}
        foreach entry $placed {
            lassign $entry inst name index
            lassign [hold_cell_endpoint_slacks $name] hold_slack setup_slack
            set target [expr {$hold_margin + ($setup_slack >= $hold_cell_ample_setup ? $hold_cell_extra : 0)}]
            set short  [expr {$target - $hold_slack}]
            if {$setup_slack < $hold_cell_setup_keep && $index > 0} {
                incr index -1
                incr down
            } elseif {$short > 0 && $index < $largest} {
                set step [expr {[lindex $sizes [expr {$index + 1}] 2] - [lindex $sizes $index 2]}]
                if {$setup_slack - $step >= $hold_cell_setup_keep} {
                    incr index
                    incr up
                }
            } elseif {$short > 0 && $index == $largest && ![dict exists $::hold_cell_second $name]} {
                set second [hold_cell_choose $short]
                while {$second >= 0 && $setup_slack - [lindex $sizes $second 2] < $hold_cell_setup_keep} {
                    incr second -1
                }
                if {$second >= 0} {
                    incr serial
                    set box [$inst getBBox]
                    set cell [insert_buffer -buffer_cell [lindex $sizes $second 0] \
                                  -load_pins [list "[$inst getName]/A"] \
                                  -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
                                  -buffer_name hold_cell_$serial -net_name hold_cell_net_$serial]
                    lappend rest [list [$block findInst [get_full_name $cell]] $name $second]
                    dict set ::hold_cell_second $name 1
                    incr added
                }
            }
            set master [lindex $sizes $index 0]
            if {[[$inst getMaster] getName] ne $master} {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
            }
            lappend rest [list $inst $name $index]
        }
        set placed $rest
        puts "cts: hold cell pass $pass, $up sized up, $down sized down, $added second cells"
        if {$up + $down + $added == 0} break
    }

    foreach entry $placed {
        set_dont_touch [get_cells [[lindex $entry 0] getName]]
    }
}

proc hold_cell_pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
