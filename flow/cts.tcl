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
# of the 5% derate that falls on the branches below the common point.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                   BUFx24_ASAP7_75t_L}

# The router's own options for the tree builder, its bound on skew among them, come from the make include.
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -apply_ndr none -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L {*}$tree_options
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

# Each macro gets a buffer of its own beside its clock pins, fed from the nearest net two levels above the
# registers' usual leaf nets, so that the buffer stands in for a leaf buffer and no macro hangs below a clock
# gate's branch, where it would be clocked after the registers that its read paths reach. The memory clock
# pins load 25 fF each, so the buffer is a strong one.
set macro_clock_buffer BUFx16f_ASAP7_75t_L

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Depth of every tree net below the port, and the most common depth of the nets that drive registers
array set depth [list [$clock_net getId] 0]
set todo [list $clock_net]
while {[llength $todo]} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set depth([[$output getNet] getId]) [expr {$depth([$net getId]) + 1}]
                lappend todo [$output getNet]
            }
        }
    }
}
set depth_count [dict create]
foreach net $leaf_nets {
    dict incr depth_count $depth([$net getId])
}
set leaf_depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $depth_count] 0]
if {$leaf_depth < 2} {
    puts "cts: FAIL registers' leaf nets at depth $leaf_depth, too shallow for the macro feed"
    exit 1
}
set feed_pins {}
foreach net [clock_network_nets $clock_net] {
    if {$depth([$net getId]) != $leaf_depth - 2} continue
    foreach iterm [$net getITerms] {
        lappend feed_pins $iterm
    }
}

set dbu [$block getDbUnitsPerMicron]
set macro_insts [lsort -unique [lmap iterm $macro_pins {$iterm getInst}]]
foreach inst $macro_insts {
    set pins {}
    foreach iterm $macro_pins {
        if {[$iterm getInst] eq $inst} { lappend pins $iterm }
    }
    lassign [pin_center [lindex $pins 0]] x y
    set best ""
    foreach pin $feed_pins {
        lassign [pin_center $pin] px py
        set dist [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $dist < $best_dist} {
            set best      $pin
            set best_dist $dist
        }
    }
    set feed  [$best getNet]
    set names {}
    foreach iterm $pins {
        $iterm connect $feed
        lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    set name [string map {\\ {} / _} [$inst getName]]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $names -buffer_name ${name}_clock \
        -net_name ${name}_clock -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "cts: [$inst getName] on [$feed getName] at depth [expr {$leaf_depth - 2}],\
          [format %.1f [expr {double($best_dist) / $dbu}]] um from its nearest pin"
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

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

# Routing costs a few picoseconds of setup slack and the extraction moves hold by about as much, so both
# repairs keep a margin. The hold margins of this and the later stages leave at least 10 ps of hold at
# the fast corner to the SoC at the block's clock pin (integration notes, section 4.3).
set setup_margin 10
set hold_margin  16

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
