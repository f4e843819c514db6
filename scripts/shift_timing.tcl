# ==============================================================
# shift_timing.tcl
# Register data pins left untimed by the shift constraints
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

# The mode's budgets are the sign-off configuration's mode variables.
foreach {name value} [list PERIOD_PS 4000 INPUT_DELAY_PS 2000 OUTPUT_DELAY_PS 1600] {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
read_sdc $::env(SHIFT_SDC)

# --------------------------------------------------------------
# Register data pins
# --------------------------------------------------------------

# A data pin is timed when a setup check reaches it. Two kinds may stay untimed: the spare flops, whose clock
# pins are tied, and registers whose data input is a constant.
set registers [all_registers -edge_triggered -cells]
set data_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
if {[llength $data_pins] == 0} {
    puts "shift_timing: FAIL, no register data pins in $layout"
    exit 1
}

set timed    0
set spares   0
set constant 0
set missed   {}
foreach pin $data_pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < 1e20} {
        incr timed
        continue
    }
    set cell  [get_cells -of_objects $pin]
    set clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength [get_property $clock clocks]] == 0 && [sta::pin_sim_logic_value $clock] in {0 1}} {
        incr spares
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
    } else {
        lappend missed [get_full_name $pin]
    }
}

puts [format "shift_timing: %s, %d register data pins, %d timed, %d spare flops with tied clocks,\
              %d with constant data, %d others untimed" [file tail $::env(SHIFT_SDC)] [llength $data_pins] \
              $timed $spares $constant [llength $missed]]
foreach pin [lrange $missed 0 9] {
    puts "shift_timing: untimed $pin"
}
if {[llength $missed]} {
    puts "shift_timing: FAIL, [llength $missed] register data pins have no setup check in the shift mode"
    exit 1
}
puts "shift_timing: PASS"
