# ==============================================================
# macro_inputs.tcl
# Buffers for memory inputs near their transition limit
# ==============================================================

# The memories' Liberty sets a default transition limit of 227 ps on their inputs, which the design-rule
# repair does not take. Each net whose memory pins are slower than the trigger (ps, at the slow corner) gets a
# BUFx8 at the middle of those pins, which drives them alone. The buffers are named macro_input_buffer_ with
# the stage's tag and a serial number. Returns the number of nets buffered.
proc buffer_macro_inputs {trigger tag} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set slow_nets [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [get_pins $name] slew_max]
            if {$slew ne "" && $slew > $trigger} {
                dict lappend slow_nets [[$iterm getNet] getName] $iterm
            }
        }
    }

    set serial 0
    dict for {net iterms} $slow_nets {
        set names {}
        set x 0
        set y 0
        foreach iterm $iterms {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        }
        set count [llength $iterms]
        incr serial
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $names \
            -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
            -buffer_name macro_input_buffer_$tag$serial -net_name macro_input_net_$tag$serial
    }
    return $serial
}
