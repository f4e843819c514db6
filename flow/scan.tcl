# ==============================================================
# scan.tcl
# Scan flop swap and chain stitching
# ==============================================================

set scan_chains 16

# --------------------------------------------------------------
# Swap, after the floorplan
# --------------------------------------------------------------

proc swap_scan_flops {} {
    set block   [ord::get_db_block]
    set db      [ord::get_db]
    set enable  [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavor]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]

        # The scan flop has two more pins, which swapMaster refuses, so the instance is made anew.
        set inst_name [$inst getName]
        set pins {}
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { lappend pins $pin $net }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $inst_name]
        foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# --------------------------------------------------------------
# Stitch, after the first global placement
# --------------------------------------------------------------

# Removes a cell that drives nothing, then its drivers in turn, back to the tie cells.
proc remove_unread_logic {net} {
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} return
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} return
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_unread_logic $input }
}

proc new_port_buffer {block port name} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
    set box    [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Puts a buffer behind a scan input and returns the net that it drives.
proc buffer_scan_input {block port name} {
    set buffer [new_port_buffer $block $port $name]
    set inner  [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $inner
    return $inner
}

# Returns the input pin of the buffer that drives a scan output, and puts one in if the driver is no buffer.
proc scan_output_buffer {block port name} {
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
        set inner [odb::dbNet_create $block ${name}_tied]
        $iterm disconnect
        $iterm connect $inner
        set buffer [new_port_buffer $block $port $name]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
        return [$buffer findITerm A]
    }
    error "scan: $name has no driver"
}

proc scan_in_x {chain} {
    [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getBBox] xMin
}

proc compare_scan_inputs {a b} {
    expr {[scan_in_x $a] - [scan_in_x $b]}
}

proc stitch_scan_chains {} {
    global scan_chains
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list $inst {*}[$inst getLocation]]
        }
    }
    set flops [lsort -integer -index 1 $flops]

    # Chains take strips of equal count from west to east, in the order of their input pins.
    set chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chains $chain }
    set chains [lsort -command compare_scan_inputs $chains]

    set total [llength $flops]
    set first 0
    set strip 0
    foreach chain $chains {
        set last  [expr {($strip + 1) * $total / $scan_chains}]
        set group [lrange $flops $first [expr {$last - 1}]]
        set first $last
        incr strip

        # North along the western half of the strip and back south along the eastern half
        set half  [expr {[llength $group] / 2}]
        set north [lsort -integer -index 2 [lrange $group 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $group $half end]]

        # The scan inputs read nothing until now, so the port buffers were not put on them.
        set net [buffer_scan_input $block [$block findBTerm "scan_in\[$chain\]"] scan_in_$chain]

        # Each flop passes on its QN, so the data inverts at every stage of a chain.
        foreach entry [concat $north $south] {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
                $output connect $net
            }
        }

        # The RTL ties the scan output low, and the tie goes once the chain drives the port buffer.
        set port   [$block findBTerm "scan_out\[$chain\]"]
        set output [scan_output_buffer $block $port scan_out_$chain]
        set tied   [$output getNet]
        $output disconnect
        $output connect $net
        remove_unread_logic $tied
        puts "scan: chain $chain holds [llength $group] flops"
    }
}
