# ==============================================================
# eco_clear_error.tcl
# Metal-only change: configuration packets clear the error flag
# ==============================================================

set flow_scripts [file dirname [info script]]
set input_db     $::env(FLOW_DIR)/final.odb
source $flow_scripts/setup.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# --------------------------------------------------------------
# Netlist queries
# --------------------------------------------------------------

# Name without the netlist's escapes
proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# One register by its RTL name
proc find_register {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $pattern, one expected"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock]}
}

# Logic cone behind a net
proc fan_in {net} {
    set nets      [dict create]
    set registers [dict create]
    set queue     [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set name  [$net getName]
        if {[dict exists $nets $name]} continue
        dict set nets $name $net
        set source [driver $net]
        if {$source eq ""} continue
        set inst [$source getInst]
        if {[is_register $inst]} {
            dict set registers [$inst getName] $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    list $nets $registers
}

proc any_match {patterns names} {
    foreach pattern $patterns {
        foreach name $names {
            if {[string match $pattern $name]} { return 1 }
        }
    }
    return 0
}

proc each_match {patterns names} {
    foreach pattern $patterns {
        if {![any_match [list $pattern] $names]} { return 0 }
    }
    return 1
}

# Liberty function of a cell's output
proc output_function {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
            return [get_property [lindex $pin 0] function]
        }
    }
}

# --------------------------------------------------------------
# Registers of the change
# --------------------------------------------------------------

set status_register [find_register {status_error$*}]
set data_register   [find_register {u_in_port/head_data\[32\]$*}]
set status_low      [output_net $status_register]
set data_low        [output_net $data_register]

# Set in force: width, height, bypass, 32 weights
set loaded_registers {}
foreach inst [$block getInsts] {
    regsub {(\[\d+\])?\$.*$} [plain_name $inst] {} signal
    if {$signal in {u_config/width u_config/height u_config/bypass u_config/weights}} {
        lappend loaded_registers $inst
    }
}
if {[llength $loaded_registers] != 49} {
    error "eco: [llength $loaded_registers] registers of the set in force, 49 expected"
}

# --------------------------------------------------------------
# Commit term
# --------------------------------------------------------------

# Synthesis leaves the commit term without a name. It is the one net behind every register of the set in
# force that is decoded from the packet state and the head's size, with no reset or packet data behind it.
lassign [fan_in [[[lindex $loaded_registers 0] findITerm D] getNet]] shared
foreach inst [lrange $loaded_registers 1 end] {
    lassign [fan_in [[$inst findITerm D] getNet]] nets
    foreach name [dict keys $shared] {
        if {![dict exists $nets $name]} {
            dict unset shared $name
        }
    }
}

set commit_candidates {}
foreach net [dict values $shared] {
    lassign [fan_in $net] nets registers
    set sources [lmap inst [dict values $registers] {plain_name $inst}]
    if {[each_match {u_config/state* u_config/head_width* u_config/head_height*} $sources]
        && ![any_match {rst_n_* u_in_port/head_data*} $sources]} {
        lappend commit_candidates $net
    }
}
if {[llength $commit_candidates] != 1} {
    error "eco: [llength $commit_candidates] nets answer the commit query, one expected"
}
set commit [lindex $commit_candidates 0]

# --------------------------------------------------------------
# Held value of the flag
# --------------------------------------------------------------

# Pin of the next state that reads QN
lassign [fan_in [[$status_register findITerm D] getNet]] status_cone
set keep_pins {}
foreach iterm [$status_low getITerms] {
    if {![$iterm isInputSignal] || [is_register [$iterm getInst]]} continue
    if {[dict exists $status_cone [[output_net [$iterm getInst]] getName]]} {
        lappend keep_pins $iterm
    }
}
if {[llength $keep_pins] != 1} {
    error "eco: [llength $keep_pins] pins read the flag in its next-state cone, one expected"
}
set keep_pin [lindex $keep_pins 0]

# Flag in its own polarity
set status_high {}
foreach iterm [$status_low getITerms] {
    if {![$iterm isInputSignal] || [is_register [$iterm getInst]]} continue
    if {[output_function [$iterm getInst]] eq "!A"} {
        lappend status_high [output_net [$iterm getInst]]
    }
}
if {[llength $status_high] != 1} {
    error "eco: [llength $status_high] inverters on the flag's QN, one expected"
}
set status_high [lindex $status_high 0]

puts "eco: commit [$commit getName], next-state pin [[$keep_pin getInst] getName]/[[$keep_pin getMTerm] getName],\
      flag [$status_high getName], data bit [$data_low getName]"

# --------------------------------------------------------------
# Spare island
# --------------------------------------------------------------

# Centre of the joined cells
set joined [list [driver $commit] [driver $data_low] [driver $status_high] $keep_pin]
set sum_x  0
set sum_y  0
foreach iterm $joined {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$sum_x / [llength $joined]}]
set centre_y [expr {$sum_y / [llength $joined]}]

# Islands by number and role
set islands [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> island role]} {
        dict set islands $island $role $inst
    }
}

# Inputs tied, outputs open
proc island_free {cells} {
    set tie_net [output_net [dict get $cells tie_lo]]
    dict for {role inst} $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} { return 0 }
            if {[$iterm isOutputSignal] && $role ni {tie_lo tie_hi} && [$iterm getNet] ne "NULL"} { return 0 }
        }
    }
    return 1
}

# Nearest free island
set best ""
dict for {island cells} $islands {
    if {![island_free $cells]} continue
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    dict for {role inst} $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set distance [expr {hypot(($x0 + $x1) / 2.0 - $centre_x, ($y0 + $y1) / 2.0 - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best          $island
        set best_distance $distance
    }
}
if {$best eq ""} {
    error "eco: no free spare island"
}
set island   [dict get $islands $best]
set tie_net  [output_net [dict get $island tie_lo]]
set inverter [dict get $island inv_a]
set gate     [dict get $island oai]

puts "eco: island $best, [format %.1f [expr {$best_distance / $dbu}]] um from the joined cells"

# --------------------------------------------------------------
# Change
# --------------------------------------------------------------

# The next-state pin reads QN, so it takes the kept flag inverted:
#   !(status_error & !(commit & beat_data[32])) = OAI21(A1 !commit, A2 head_data[32] QN, B status_error)
set commit_low  [odb::dbNet_create $block eco1_commit_n]
set status_keep [odb::dbNet_create $block eco1_status_keep_n]

# The spares and their tie net are dont_touch, which bars new connections until it is lifted.
set used [list $inverter $gate]
foreach inst $used {
    $inst setDoNotTouch 0
}
$tie_net setDoNotTouch 0

[$inverter findITerm A] connect $commit
[$inverter findITerm Y] connect $commit_low
[$gate findITerm A1]    connect $commit_low
[$gate findITerm A2]    connect $data_low
[$gate findITerm B]     connect $status_high
[$gate findITerm Y]     connect $status_keep
$keep_pin disconnect
$keep_pin connect $status_keep

foreach inst $used {
    $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# Old wires of the touched nets
set touched [list $commit $data_low $status_high $status_low $tie_net $commit_low $status_keep]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Lists of the change
set spares_file [open $eco_dir/spares_used.txt w]
foreach inst $used {
    lassign [$inst getLocation] x y
    puts $spares_file [format "%-20s %-20s %-10s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
                           spare_$best [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $spares_file

set nets_file [open $eco_dir/nets_touched.txt w]
foreach net $touched {
    puts $nets_file [$net getName]
}
close $nets_file

write_def $eco_dir/patched.def

# Names kept past the route
set touched_names [lmap net $touched {$net getName}]
set used_names    [lmap inst $used {$inst getName}]
set commit_name   [$commit getName]
set data_name     [$data_low getName]
set fixed_insts   {}
set fixed_nets    {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend fixed_insts [$inst getName]
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend fixed_nets [$net getName]
    }
}

# --------------------------------------------------------------
# Route of the touched nets
# --------------------------------------------------------------

# The router may move other nets' wires to make way, whatever their wire type or dont_touch, so every other
# routed net is held as special wires for the route. The clock trunks stay regular, since a special net
# loses its non-default rule and its wider spacing; the splice checks that their wires did not move.
set shape      [odb::dbShape]
set shape_iter [odb::dbWireShapeItr]
set held       0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched_names || [$net getNonDefaultRule] ne "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shape_iter begin $wire
    while {[$shape_iter next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wires"

# Route
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $eco_dir/eco_drc.rpt -verbose 1
set route_faults [regexp -all {violation type} [read [open $eco_dir/eco_drc.rpt]]]
write_def $eco_dir/routed.def

# Routed nets into the patched DEF
puts [exec python3 $flow_scripts/def_splice.py --base $eco_dir/patched.def --routed $eco_dir/routed.def \
          --nets $eco_dir/nets_touched.txt --out $eco_dir/final.def]

# --------------------------------------------------------------
# Final layout
# --------------------------------------------------------------

ord::clear
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $eco_dir/final.def
set block [ord::get_db_block]

# The DEF carries no dont_touch, so the marks of the released database are set again.
foreach name $fixed_insts {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $fixed_nets {
    [$block findNet $name] setDoNotTouch 1
}
write_db $eco_dir/final.odb

# --------------------------------------------------------------
# Checks, netlist and parasitics
# --------------------------------------------------------------

ord::clear
set input_db $eco_dir/final.odb
source $flow_scripts/setup.tcl
source $flow_scripts/corners.tcl

# Rule and antenna checks
drt::check_drc -output_file $eco_dir/final_drc.rpt
set layout_faults  [regexp -all {violation type} [read [open $eco_dir/final_drc.rpt]]]
set antenna_faults [check_antennas -report_file $eco_dir/final_antenna.rpt]

# Netlist without filler and taps
write_verilog -remove_cells {FILLER* TAPCELL*} $eco_dir/final.v

# The router's own extraction options come from the make include.
set extract_options [expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : {}}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
write_spef $eco_dir/final.spef
read_spef  $eco_dir/final.spef

# --------------------------------------------------------------
# Timing of the new paths
# --------------------------------------------------------------

proc path_slack {delay scene through} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -through $through]
    if {[llength $paths] == 0} {
        return NaN
    }
    get_property [lindex $paths 0] slack
}

# Inputs of the new gates, the loads of the nets they join, the status port
proc report_new_paths {mode} {
    global eco_dir used_names commit_name data_name
    lassign $used_names inverter gate
    set checks [list \
        commit        [get_pins $inverter/A] \
        data_bit      [get_pins $gate/A2] \
        flag          [get_pins $gate/B] \
        status_keep   [get_pins $gate/Y] \
        commit_loads  [get_nets $commit_name] \
        data_loads    [get_nets $data_name] \
        status_port   [get_ports status_error]]
    set reports $eco_dir/timing_$mode.rpt
    file delete $reports
    foreach {label through} $checks {
        report_checks -path_delay max -scenes ss -through $through -fields {slew cap fanout} -digits 1 >> $reports
        report_checks -path_delay min -scenes ff -through $through -digits 1 >> $reports
        puts [format "eco: %-5s %-12s setup SS %7.1f ps, hold FF %7.1f ps" $mode $label \
                  [path_slack max ss $through] [path_slack min ff $through]]
    }
    puts [format "eco: %-5s %-12s setup SS %7.1f ps, hold FF %7.1f ps" $mode design \
              [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]
}

# Port budgets follow the registers' clock arrivals, so the constraints are read after the parasitics. The
# shift mode then replaces the functional one, as two modes side by side gave the second wrong port delays.
set ::clock_tree_built 1
set sdc_dir [file dirname $sdc_file]
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
report_new_paths func

read_sdc -mode shift $sdc_dir/shift.sdc
set_propagated_clock [all_clocks]
report_new_paths shift

puts "eco: [llength $touched_names] nets rerouted, router violations $route_faults, layout violations $layout_faults,\
      antenna violations $antenna_faults"
