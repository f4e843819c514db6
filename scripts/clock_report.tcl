# ==============================================================
# clock_report.tcl
# Clock insertion delay and port-register skew
# ==============================================================

source [file dirname [info script]]/layout_read.tcl

set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# --------------------------------------------------------------
# Tree or ideal clock
# --------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set tree_cells 0
foreach iterm [$clock_net getITerms] {
    if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr tree_cells
    }
}

# The constraints read the tree's state when they are sourced, so it is set first.
if {$tree_cells > 0} {
    set clock_tree_built 1
}
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# A routed layout is extracted afresh with the kit's rules, as at sign-off, and not read from the router's SPEF.
# That SPEF holds 13% more capacitance on the leaf nets and 60 to 80% more on the trunk, which put the arrivals
# 16 ps later and widened the skew by 12 ps. The cut resistances come from setRC.tcl, so it must be sourced first.
if {$tree_cells > 0 && $routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set extracted [expr {[info exists ::env(CLOCK_EXTRACTED)] ? $::env(CLOCK_EXTRACTED) : "build/checks/layout/clock.spef"}]
    file mkdir [file dirname $extracted]
    write_spef $extracted
    set_propagated_clock [all_clocks]
    read_spef $extracted
    set source "propagated, extracted with the kit's rules"

    # Clock nets left without parasitics
    set clock_drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_drivers [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 1
            }
        }
        foreach bterm [$net getBTerms] {
            dict set clock_drivers [string map {\\ {}} [$bterm getName]] 1
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {[regexp -all {Found \d+} $annotation] != 2} {
        puts "clock: FAIL, the parasitic annotation report could not be read"
        exit 1
    }
    set bare_nets {}
    foreach line [split $annotation \n] {
        if {[regexp {^ (\S+)$} $line -> driver] && [dict exists $clock_drivers [string map {\\ {}} $driver]]} {
            lappend bare_nets $driver
        }
    }
} elseif {$tree_cells > 0} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set source "propagated, parasitics estimated from placement"
} else {
    set source "ideal, no clock tree in this database"
}

# --------------------------------------------------------------
# Sinks
# --------------------------------------------------------------

# Arrival midway between the early and late derated edges, which is the nominal delay of the tree.
proc arrival {pin} {
    global tree_cells
    if {$tree_cells == 0} {
        return 0.0
    }
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

set block_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend block_masters [$master getName]
        }
    }
}

set register_pins {}
set macro_pins {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]

    # Spare flops draw no clock: their clock pins are tied, which the spare check holds them to.
    if {[string match spare_* [get_full_name $cell]] && [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr spare_flops
        continue
    }
    if {[get_property $cell ref_name] in $block_masters} {
        lappend macro_pins $pin
    } else {
        lappend register_pins $pin
    }
}
set sinks [concat $register_pins $macro_pins]
if {![llength $register_pins]} {
    puts "clock: no register is clocked in $layout"
    exit 1
}

# Registers that the clock does not reach make every figure below meaningless.
set unclocked 0
foreach pin $sinks {
    if {![llength [get_property $pin clocks]]} {
        incr unclocked
        if {$unclocked <= 5} {
            puts "clock: [get_full_name $pin] is reached by no clock"
        }
    }
}

# --------------------------------------------------------------
# Port registers
# --------------------------------------------------------------

# Every timed data port counts, scan ports included, since the functional mode gives them budgets too.
set clock_ports [get_ports clk]
set inputs {}
foreach port [all_inputs] {
    if {$port ni $clock_ports} {
        lappend inputs $port
    }
}
set port_cells {}
foreach path [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set port_pins {}
foreach pin $register_pins {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_pins $pin
    }
}

# --------------------------------------------------------------
# Figures
# --------------------------------------------------------------

set arrivals {}
foreach pin $sinks {
    dict set arrivals $pin [arrival $pin]
}

set total 0.0
foreach pin $register_pins {
    set total [expr {$total + [dict get $arrivals $pin]}]
}
set insertion [expr {$total / [llength $register_pins]}]

puts "clock: $layout, $source, $tree_cells cells on the root net, $spare_flops spare flops with tied clock pins left out"
puts [format "clock: %-20s %6s %9s %9s %9s %9s %9s" group pins "min ps" "mean ps" "max ps" "skew ps" "to mean"]
foreach name {registers macros "port registers"} pins [list $register_pins $macro_pins $port_pins] {
    if {![llength $pins]} {
        continue
    }
    set values [lmap pin $pins {dict get $arrivals $pin}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set farthest [expr {max(abs($high - $insertion), abs($low - $insertion))}]
    puts [format "clock: %-20s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $name [llength $pins] $low \
              [expr {[tcl::mathop::+ {*}$values] / [llength $pins]}] $high [expr {$high - $low}] $farthest]
}

set failures {}
if {$unclocked > 0} {
    lappend failures "$unclocked of [llength $sinks] clock pins reached by no clock"
}
if {[info exists bare_nets] && [llength $bare_nets]} {
    lappend failures "[llength $bare_nets] clock nets without full parasitics, driven by [lrange $bare_nets 0 4]"
}

set port_limit [expr {[info exists ::env(CLOCK_PORT_LIMIT)] ? $::env(CLOCK_PORT_LIMIT) : 30.0}]
set port_worst 0.0
set port_name  ""
foreach pin $port_pins {
    set gap [expr {abs([dict get $arrivals $pin] - $insertion)}]
    if {$gap >= $port_worst} {
        set port_worst $gap
        set port_name  [get_full_name $pin]
    }
}
if {$tree_cells > 0 && ![llength $port_pins]} {
    lappend failures "no port register found"
}
if {$port_worst > $port_limit} {
    lappend failures [format "port register %s is %.1f ps from the insertion delay %.1f ps, limit %.0f ps" \
                          $port_name $port_worst $insertion $port_limit]
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "clock: FAIL, $failure"
    }
    exit 1
}
puts [format "clock: port registers within %.1f ps of the insertion delay %.1f ps, limit %.0f ps, worst %s" \
          $port_worst $insertion $port_limit $port_name]
puts [format "clock: done, %d registers, insertion delay %.1f ps, skew %.1f ps" [llength $register_pins] $insertion \
          [expr {[tcl::mathfunc::max {*}[lmap pin $register_pins {dict get $arrivals $pin}]] - \
                 [tcl::mathfunc::min {*}[lmap pin $register_pins {dict get $arrivals $pin}]]}]]
