# ==============================================================
# cts.tcl
# Clock tree, macro clock pins and timing repair
# ==============================================================

set input_db $::env(FLOW_DIR)/spares.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------
# Clock wires
# --------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# The kit's width tables on M4 to M7 have no width of twice the minimum, and the router draws a rule
# that names one at the minimum width and spacing. The trunk takes the next legal width there instead.
create_ndr -name clock_trunk -width {M2:M3 *1 M4:M5 0.12 M6:M7 0.16} -spacing *2

# --------------------------------------------------------------
# Macro clock pins
# --------------------------------------------------------------

# The tree builder would give the memories a tree of their own, clocked far from the registers that feed
# them, so their clock pins leave the clock net here and join a leaf of the register tree afterwards.
set clock_net  [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}

# --------------------------------------------------------------
# Tree
# --------------------------------------------------------------

# LVT buffers cut the insertion delay from about 330 to 245 ps at the slow corner, and with it the share
# of the 5% derate that falls on the branches below the common point. The largest buffers drive the trunk
# and the clusters get the smaller ones, sized for the leaf slew (specification, section 13.2). The tree
# builder also takes the root buffer for the net behind each clock gate, which drives one cluster, so the
# root buffer is a leaf size and the trunk grows from the list.
set trunk_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set leaf_buffers  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set root_buffer   BUFx6f_ASAP7_75t_L
set cluster_size  32
set cluster_span  60

# The router's own options for the tree builder, its bound on skew and its leaf slew among them, come from
# the make include.
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -apply_ndr none -buf_list [concat $leaf_buffers $trunk_buffers] -root_buf $root_buffer \
    -sink_clustering_buffer $leaf_buffers -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_span {*}$tree_options
report_cts

# Walks the clock network from the port through tree buffers and inverters, and returns its nets.
proc clock_network_nets {root} {
    set nets [list $root]
    set todo [list $root]
    while {[llength $todo]} {
        set net  [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend todo [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc drives_sinks {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Trunk nets drive tree cells alone and get the wide, double-spacing rule. Leaf nets keep the default
# rule, since they end on cell pins in the lower layers.
set trunk_nets {}
set leaf_nets  {}
foreach net [clock_network_nets $clock_net] {
    if {[drives_sinks $net]} {
        lappend leaf_nets $net
    } else {
        lappend trunk_nets $net
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets on clock_trunk, [llength $leaf_nets] leaf nets"

# --------------------------------------------------------------
# Macro clock pins on the register tree
# --------------------------------------------------------------

# Each macro gets a buffer of its own beside its clock pins. Its feed is the tree net nearest to the macro
# whose clock arrival, plus the buffer's own delay, comes closest to a fixed lead on the registers' mean
# arrival at the slow corner, so that the memories follow the registers whatever the depth of the tree.
# Nets behind clock gates are never a feed, since the macros' clocks stay free. The memory clock pins load
# 25 fF each, so the buffer is a strong one.
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_lead         5.0
set macro_buffer_delay 22.0
# A picosecond off the target costs as much as 3 um of wire from the feed to the buffer.
set miss_weight        3.0

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Depth of every clock net below the port, counted through buffers, inverters and clock gates alike
array set depth [list [$clock_net getId] 0]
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
                set id [[$output getNet] getId]
                set depth($id) [expr {$depth([$net getId]) + 1}]
                set gated($id) [expr {$gated([$net getId]) || $is_gate}]
                lappend todo [$output getNet]
            }
        }
    }
}

# Mean clock arrival of the registers, late, at the slow corner
set arrival_sum 0.0
set arrival_count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e6 || $arrival > 1e6} continue
    set arrival_sum [expr {$arrival_sum + $arrival}]
    incr arrival_count
}
set register_mean [expr {$arrival_sum / $arrival_count}]
set feed_target   [expr {$register_mean - $macro_lead - $macro_buffer_delay}]
puts "cts: registers' mean clock arrival [format %.1f $register_mean] ps over $arrival_count clock pins,\
      macro feeds sought at [format %.1f $feed_target] ps"

set dbu [$block getDbUnitsPerMicron]

# Candidate feeds: free tree nets, with the arrival at their first load
set feeds {}
foreach net [clock_network_nets $clock_net] {
    if {$gated([$net getId])} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival < -1e6 || $arrival > 1e6} continue
        lappend feeds [list $net $iterm $arrival]
    }
}

# Load pin of a feed that is both near the macro and close to the target in time
proc best_feed {feeds x y target} {
    global miss_weight dbu
    set best ""
    foreach feed $feeds {
        lassign $feed net iterm arrival
        lassign [pin_center $iterm] px py
        set dist [expr {double(abs($px - $x) + abs($py - $y)) / $dbu}]
        set cost [expr {$dist + $miss_weight * abs($arrival - $target)}]
        if {$best eq "" || $cost < $best_cost} {
            set best      [list $net $arrival $dist]
            set best_cost $cost
        }
    }
    return $best
}

set macro_insts [lsort -unique [lmap iterm $macro_pins {$iterm getInst}]]
set macro_buffers [dict create]
foreach inst $macro_insts {
    set pins {}
    foreach iterm $macro_pins {
        if {[$iterm getInst] eq $inst} { lappend pins $iterm }
    }
    lassign [pin_center [lindex $pins 0]] x y
    lassign [best_feed $feeds $x $y $feed_target] feed arrival dist
    set names {}
    foreach pin $pins {
        $pin connect $feed
        lappend names "[$inst getName]/[[$pin getMTerm] getName]"
    }
    set name [string map {\\ {} / _} [$inst getName]]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $names -buffer_name ${name}_clock \
        -net_name ${name}_clock -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set buffer [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
    dict set macro_buffers [$inst getName] [list $buffer $x $y $arrival]
}

# The buffer's delay depends on its wire and load, so each feed is chosen again from the delay measured
# on the first choice, until the memories' arrivals settle.
set macro_target [expr {$register_mean - $macro_lead}]
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set moved 0
    dict for {name entry} $macro_buffers {
        lassign $entry buffer x y feed_arrival
        set pin [lindex [get_pins -of_objects [get_cells $name] -filter "is_register_clock==1"] 0]
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival - $macro_target) <= 4.0} continue
        set delay [expr {$arrival - $feed_arrival}]
        lassign [best_feed $feeds $x $y [expr {$macro_target - $delay}]] feed new_arrival dist
        set input [$buffer findITerm A]
        if {[$input getNet] eq $feed} continue
        $input disconnect
        $input connect $feed
        dict set macro_buffers $name [list $buffer $x $y $new_arrival]
        incr moved
    }
    puts "cts: macro feed pass $pass, $moved feeds moved"
    if {$moved == 0} break
}
dict for {name entry} $macro_buffers {
    lassign $entry buffer
    set feed [[$buffer findITerm A] getNet]
    puts "cts: $name fed from [$feed getName] at depth $depth([$feed getId])"
}
detailed_placement

# --------------------------------------------------------------
# Constraints after the tree
# --------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which the constraints find once the
# tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -digits 1

foreach inst $macro_insts {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        puts "cts: [get_full_name $pin] clocked at [format %.1f $arrival] ps,\
              [format %.1f [expr {$register_mean - $arrival}]] ps ahead of the registers' mean"
    }
}

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

# Routing costs a few picoseconds of setup slack and the extraction moves hold by about as much, so both
# repairs keep a margin. The hold margins of this and the later stages leave at least 10 ps of hold at
# the fast corner to the SoC at the block's clock pin (integration notes, section 4.3).
set setup_margin 10
set hold_margin  16

repair_design

# Write-data nets that reach four window memories came to 305 ps at the slow corner after routing, over the
# memories' limit of 227 ps (specification, section 15), so memory input nets near the limit here are buffered.
source [file dirname [info script]]/macro_inputs.tcl
set macro_slew_trigger 180.0
set buffered [buffer_macro_inputs $macro_slew_trigger ""]
estimate_parasitics -placement
puts "cts: $buffered memory input nets over [format %.0f $macro_slew_trigger] ps buffered"

repair_timing -setup -setup_margin $setup_margin
source [file dirname [info script]]/hold_cells.tcl
place_hold_cells $hold_margin
count_hold_cells $block "cts: after the hold cells"
repair_timing -hold -hold_margin $hold_margin
count_hold_cells $block "cts: after the hold repair"
detailed_placement
check_placement -verbose

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

estimate_parasitics -placement

set reports $flow_dir/cts_timing.rpt
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports
report_checks -path_delay min -scene ff -group_path_count 10 -digits 1 >> $reports
report_clock_skew -digits 1 >> $reports
report_clock_latency -digits 1 >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_design_area

puts "cts: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps,\
      hold WNS [format %.1f [sta::worst_slack -min]] ps"
puts "cts: cells [llength [$block getInsts]]"

write_db  $flow_dir/cts.odb
write_def $flow_dir/cts.def
