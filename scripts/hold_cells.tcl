# ==============================================================
# hold_cells.tcl
# Hold-repair cells of a routed layout, their endpoints and the macro input slews
# ==============================================================

# Reads the layout database of HOLD_DB with the parasitics of HOLD_SPEF under the flow's set-up and writes
# three tables into HOLD_OUT:
#   cells.tsv      one row for each hold-repair cell: name, master, the first cell of its chain, its
#                  endpoints
#   endpoints.tsv  one row for each pin behind a hold-repair cell: kind, group, start, gated capture, whether
#                  the pin is a gate's input (then the rest is that of the gate's worst hold path), hold slack
#                  at FF, setup slack at SS, the delay of its repair cells at FF, cell count
#   slews.tsv      one row for each macro input pin: its worst transition at SS
# scripts/hold_split.py classifies and sums them.

set input_db $::env(HOLD_DB)
source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/corners.tcl

set block [ord::get_db_block]
set out   $::env(HOLD_OUT)
file mkdir $out

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# Hold-repair cells by the names that the repairs give them: hold followed by a number from the router's
# hold repair, hold_cell from the flow's own placement of hold cells.
proc is_hold_cell {inst} {
    regexp {^hold(\d|_cell)} [$inst getName]
}

# --------------------------------------------------------------
# Gated branches of the clock network
# --------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
array set gated [list [$clock_net getId] 0]
set todo [list $clock_net]
while {[llength $todo]} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        set is_gate [string match ICG* $master]
        if {!$is_gate && ![regexp {^(BUF|INV|CKINV)} $master]} continue
        if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set gated([[$output getNet] getId]) [expr {$gated([$net getId]) || $is_gate}]
                lappend todo [$output getNet]
            }
        }
    }
}

proc capture_gated {inst} {
    global gated
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![info exists gated([$net getId])]} { return "-" }
        return [expr {$gated([$net getId]) ? "gated" : "ungated"}]
    }
    return "-"
}

# Instances by name without escapes, since the timer and the database write hierarchical names apart
array set inst_by_name {}
foreach inst [$block getInsts] {
    set inst_by_name([string map {\\ {}} [$inst getName]]) $inst
}

# Kind and group of an endpoint pin or port: a macro pin by macro and pin name, a register by its pin and
# whether its clock is gated, a clock gate's enable, an output port, or another cell's input.
proc classify {name type} {
    global inst_by_name
    if {$type eq "port"} { return [list port output -] }
    set plain [string map {\\ {}} $name]
    set slash [string last / $plain]
    set key   [string range $plain 0 [expr {$slash - 1}]]
    set mterm [string range $plain [expr {$slash + 1}] end]
    if {![info exists inst_by_name($key)]} {
        puts "hold_cells: FAIL, no instance for the pin $name"
        exit 1
    }
    set inst $inst_by_name($key)
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        regsub {\[\d+\]$} $mterm {} group
        return [list macro "[$inst getName]/$group" -]
    }
    if {[regexp {^(DFF|SDF)} $master]} { return [list register $mterm [capture_gated $inst]] }
    if {[string match ICG* $master]} { return [list clock_gate $mterm -] }
    return [list other $master/$mterm -]
}

# --------------------------------------------------------------
# Chains
# --------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return "NULL"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc min_arrival {name} {
    set pin [get_pins $name]
    set low 1e9
    foreach property {arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && abs($value) < 1e6 && $value < $low} { set low $value }
    }
    return $low
}

set hold_cells {}
foreach inst [$block getInsts] {
    if {[is_hold_cell $inst]} { lappend hold_cells $inst }
}
if {[llength $hold_cells] == 0} {
    puts "hold_cells: FAIL, no hold-repair cell in $input_db"
    exit 1
}

# A chain starts at a hold-repair cell whose input is not driven by another one.
set cell_rows {}
set endpoint_rows {}
set chains 0
foreach inst $hold_cells {
    set input [input_iterm $inst]
    set driver "NULL"
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver ne "NULL" && [is_hold_cell $driver]} continue
    incr chains

    # Cells of the chain, breadth first, and the pins and ports that it ends on
    set members {}
    set ends    {}
    set todo    [list $inst]
    while {[llength $todo]} {
        set cell [lindex $todo 0]
        set todo [lrange $todo 1 end]
        lappend members $cell
        set net [output_net $cell]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_hold_cell [$iterm getInst]]} {
                lappend todo [$iterm getInst]
            } else {
                lappend ends [list pin $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ends [list port $bterm]
        }
    }
    set root_arrival [min_arrival [pin_name $input]]
    set end_names {}
    foreach end $ends {
        lassign $end type object
        set through 0
        if {$type eq "port"} {
            set name [$object getName]
            set sta  [get_ports $name]
        } else {
            set name [pin_name $object]
            set sta  [get_pins $name]
        }
        lappend end_names $name
        lassign [classify $name $type] kind group gate
        set hold [find_timing_paths -to $sta -path_delay min -scene ff -group_path_count 1]
        set setup [find_timing_paths -to $sta -path_delay max -scene ss -group_path_count 1]
        if {$kind eq "other"} {
            # A cell in front of a gate serves the endpoint of the gate's worst hold path.
            set through 1
            set hold  [find_timing_paths -through $sta -path_delay min -scene ff -group_path_count 1]
            set setup [find_timing_paths -through $sta -path_delay max -scene ss -group_path_count 1]
            if {[llength $hold]} {
                set end_pin [get_property [lindex $hold 0] endpoint]
                set end_type [expr {[get_property $end_pin is_port] ? "port" : "pin"}]
                lassign [classify [get_full_name $end_pin] $end_type] kind group gate
            }
        }
        if {[llength $hold] == 0} {
            set hold_slack -
            set start -
        } else {
            set path  [lindex $hold 0]
            set hold_slack [format %.1f [get_property $path slack]]
            set start_pin [get_property $path startpoint]
            set start [expr {[get_property $start_pin is_port] ? "port" : "register"}]
        }
        set setup_slack [expr {[llength $setup] ? [format %.1f [get_property [lindex $setup 0] slack]] : "-"}]
        if {$type eq "port"} {
            set end_arrival [expr {min([get_property $sta arrival_min_rise], [get_property $sta arrival_min_fall])}]
        } else {
            set end_arrival [min_arrival $name]
        }
        set delay [format %.1f [expr {$end_arrival - $root_arrival}]]
        lappend endpoint_rows [join [list $name $kind $group $start $gate $through $hold_slack $setup_slack $delay \
                                         [llength $members] [$inst getName]] "\t"]
    }
    foreach cell $members {
        lappend cell_rows [join [list [$cell getName] [[$cell getMaster] getName] [$inst getName] \
                                     [join $end_names ,]] "\t"]
    }
}

set handle [open $out/cells.tsv w]
puts $handle [join {cell master chain endpoints} "\t"]
puts $handle [join $cell_rows "\n"]
close $handle

set handle [open $out/endpoints.tsv w]
puts $handle [join {endpoint kind group start capture through hold_ff setup_ss delay_ff cells chain} "\t"]
puts $handle [join $endpoint_rows "\n"]
close $handle

# --------------------------------------------------------------
# Macro input transitions at SS
# --------------------------------------------------------------

set slew_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
        set name [pin_name $iterm]
        set pin  [get_pins $name]
        if {[get_property $pin is_register_clock]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            puts "hold_cells: FAIL, no transition at $name"
            exit 1
        }
        lappend slew_rows [join [list $name [[$inst getMaster] getName] [format %.1f $slew]] "\t"]
    }
}
set handle [open $out/slews.tsv w]
puts $handle [join {pin macro slew_ss} "\t"]
puts $handle [join $slew_rows "\n"]
close $handle

puts "hold_cells: [llength $hold_cells] hold-repair cells in $chains chains, [llength $endpoint_rows] endpoints"
