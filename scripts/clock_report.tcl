# ==============================================================
# clock_report.tcl
# Clock arrivals at registers and macro clock pins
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

if {$tree_cells > 0} {
    set_propagated_clock [all_clocks]
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        read_spef $::env(CLOCK_SPEF)
        set source "propagated, $::env(CLOCK_SPEF)"
    } else {
        estimate_parasitics -placement
        set source "propagated, parasitics estimated from placement"
    }
} else {
    set source "ideal, no clock tree in this database"
}

# --------------------------------------------------------------
# Sinks
# --------------------------------------------------------------

proc arrival {pin} {
    global tree_cells
    if {$tree_cells == 0} {
        return 0.0
    }
    return [get_property $pin arrival_max_rise]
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
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $block_masters} {
        lappend macro_pins $pin
    } else {
        lappend register_pins $pin
    }
}
set sinks [concat $register_pins $macro_pins]
if {![llength $sinks]} {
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

# Port registers take data from an input or drive an output; scan ports are left out.
set inputs  [get_ports {s_axis_t* m_axis_tready rst_n}]
set outputs [get_ports {m_axis_t* s_axis_tready status_*}]
set port_cells {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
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

set total 0.0
foreach pin $sinks {
    set total [expr {$total + [arrival $pin]}]
}
set mean [expr {$total / [llength $sinks]}]

# Port budgets count from the mean arrival at the registers, macros left out, so the port registers are
# held to that mean.
set total 0.0
foreach pin $register_pins {
    set total [expr {$total + [arrival $pin]}]
}
set register_mean [expr {[llength $register_pins] ? $total / [llength $register_pins] : 0.0}]

puts "clock: $layout, $source, $tree_cells cells on the root net"
puts [format "clock: %-20s %6s %9s %9s %9s %9s %9s" group pins "min ps" "mean ps" "max ps" "skew ps" "to mean"]
foreach name {registers macros "port registers" all} pins [list $register_pins $macro_pins $port_pins $sinks] {
    if {![llength $pins]} {
        continue
    }
    set values [lmap pin $pins {arrival $pin}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set farthest [expr {max(abs($high - $mean), abs($low - $mean))}]
    puts [format "clock: %-20s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $name [llength $pins] $low \
              [expr {$sum / [llength $pins]}] $high [expr {$high - $low}] $farthest]
}

if {$unclocked > 0} {
    puts "clock: FAIL, $unclocked of [llength $sinks] clock pins reached by no clock"
    exit 1
}

set port_limit [expr {[info exists ::env(CLOCK_PORT_LIMIT)] ? $::env(CLOCK_PORT_LIMIT) : 30.0}]
set port_worst 0.0
set port_name  ""
foreach pin $port_pins {
    set gap [expr {abs([arrival $pin] - $register_mean)}]
    if {$gap >= $port_worst} {
        set port_worst $gap
        set port_name  [get_full_name $pin]
    }
}
if {$tree_cells > 0 && ![llength $port_pins]} {
    puts "clock: FAIL, no port register found"
    exit 1
}
if {$port_worst > $port_limit} {
    puts [format "clock: FAIL, port register %s is %.1f ps from the register mean %.1f ps, limit %.0f ps" \
              $port_name $port_worst $register_mean $port_limit]
    exit 1
}
puts [format "clock: port registers within %.1f ps of the register mean %.1f ps, limit %.0f ps" \
          $port_worst $register_mean $port_limit]
puts "clock: done, [llength $sinks] clock pins, mean arrival [format %.1f $mean] ps"
