# ==============================================================
# top_hold.tcl
# Hold slack a SoC top leaves the block
# ==============================================================

set script [file normalize [info script]]

proc fail {text} {
    puts "top_hold: FAIL, $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

proc input_file {name {default ""}} {
    set path [setting $name $default]
    if {![file readable $path] || ![file isfile $path]} { fail "$name: $path is not readable" }
    return [file normalize $path]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set job     [setting TOP_HOLD_JOB all]
set top     saltarello_dnr
set clock   clk
set out_dir [file normalize [setting TOP_HOLD_OUT]]
set macros  {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set wires   [setting TOP_HOLD_WIRES "0:0 50:10 200:40"]

if {[info exists ::env(FLOW_HOME)]} {
    set lib_dir [setting TOP_HOLD_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
} else {
    set lib_dir [setting TOP_HOLD_LIB_DIR]
}

# --------------------------------------------------------------
# Session steps
# --------------------------------------------------------------

# Runs a step and fails on any warning or error it prints, so that a cell without a library or an unknown object
# in the constraints stops the run.
proc quiet {label body} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} error]
    set text [sta::redirect_string_end]
    if {$status} { fail "$label: $error" }
    set noise [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
    if {[llength $noise]} { fail "$label: [llength $noise] messages, first: [lindex $noise 0]" }
}

proc read_design {netlists design spefs {models {}}} {
    global lib_dir macros
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        foreach group [list INVBUF_${vt}_FF_nldm_220122.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                           AO_${vt}_FF_nldm_211120.lib.gz OA_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib] {
            lappend libraries $lib_dir/asap7sc7p5t_$group
        }
    }
    foreach macro $macros { lappend libraries $lib_dir/$macro.lib }
    lappend libraries {*}$models
    foreach path [concat $libraries $netlists $spefs] {
        if {![file readable $path]} { fail "$path is not readable" }
    }
    # The kit's libraries warn about their own tables, so they are read without the check.
    foreach path $libraries { read_liberty $path }
    quiet "netlist" {
        foreach path $netlists { read_verilog $path }
        link_design $design
    }
    foreach path $spefs { read_parasitics $path }
}

proc read_parasitics {path} {
    sta::redirect_string_begin
    set status [catch {read_spef $path} error]
    set text [sta::redirect_string_end]
    if {$status} { fail "parasitics $path: $error" }
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} { fail "parasitics $path: $line" }
    }
}

# The constraints of the mode as the block is timed, less the modelled driver of the ports. The interface top
# drops the port budgets, which its SoC registers replace, and its clock reaches them from a port of their own.
# Returns the file and the driving cell.
proc mode_sdc {path kind} {
    global out_dir
    set kept {}
    set cells {}
    foreach line [split [read_text $path] \n] {
        set command [lindex [regexp -all -inline {\S+} $line] 0]
        if {$command eq "" || [string index $command 0] eq "#"} {
            lappend kept $line
            continue
        }
        if {$command eq "set_driving_cell"} {
            if {![regexp -- {-lib_cell\s+(\S+)} $line -> cell] || [regexp -- {-input_transition} $line]} {
                fail "$path: driving cell not read: $line"
            }
            lappend cells $cell
            continue
        }
        if {$kind eq "interface"} {
            switch -- $command {
                create_clock {
                    if {![regsub {\[get_ports clk\]$} [string trimright $line] {[get_ports {clk clk_soc}]} line]} {
                        fail "$path: clock source not read: $line"
                    }
                }
                source - set_clock_uncertainty - set_case_analysis - set_timing_derate {}
                set_load - set_input_delay - set_output_delay continue
                set { if {[regexp {get_ports|at_mean_arrival} $line]} continue }
                default { fail "$path: line not sorted for the interface top: $line" }
            }
        }
        lappend kept $line
    }
    set cells [lsort -unique $cells]
    if {[llength $cells] != 1} { fail "$path: [llength $cells] driving cells, one expected" }
    set copy $out_dir/[file rootname [file tail $path]]_$kind.sdc
    set channel [open $copy w]
    puts $channel [join $kept \n]
    close $channel
    return [list $copy [lindex $cells 0]]
}

# The shift constraints hold the clock gates' test enables at 0 against the case of scan_en on purpose, which the
# timer reports for every gate (message 1521).
proc read_constraints {path} {
    set ::clock_tree_built 1
    suppress_msg 1521
    quiet "constraints $path" [list read_sdc $path]
    unsuppress_msg 1521
    set_propagated_clock [all_clocks]
}

# The kit's clock gate passes no rising edge in OpenSTA while its test enable is held at 1, which would leave
# the registers behind it untimed. The shift constraints set the gates' test enables to 0, and a top must see
# none of them held.
proc check_gates {mode} {
    set held 0
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
                     -filter "lib_pin_name == SE"] {
        if {[sta::pin_sim_logic_value $pin] eq "1"} { incr held }
    }
    if {$held} { fail "$mode: $held clock gates held by their test enable, registers behind them untimed" }
}

# Drivers left without parasitics may only be the named ports and drivers of nets that reach no cell input.
proc check_annotation {ports} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n(.*)$} $text \
              -> count names partial partial_names]} {
        fail "parasitic annotation not reported"
    }
    # Drivers are indented by one space, and the loads of a partly annotated driver by two.
    set names [regexp -all -inline -line {^ \S+$} $names]
    set partial_names [regexp -all -inline -line {^ \S+$} $partial_names]
    if {[llength $names] != $count || [llength $partial_names] != $partial} { fail "unannotated drivers not listed" }
    if {$partial} { fail "driver [string trim [lindex $partial_names 0]] partly annotated, $partial in all" }
    foreach name $names {
        set name [string trim $name]
        if {$name in $ports} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} { fail "unannotated driver $name not found" }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || $net eq "NULL"} continue
        foreach load [get_pins -quiet -of_objects $net] {
            if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
                fail "driver $name has loads but no parasitics"
            }
        }
        if {[llength [get_ports -quiet -of_objects $net]]} { fail "driver $name has a port but no parasitics" }
    }
    return "unannotated $count"
}

proc group_ports {} {
    group_path -name input -from [all_inputs -no_clocks]
    group_path -name output -to [all_outputs]
}

proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

# Worst hold path that neither starts nor ends at a port, over every path group
proc internal_hold {} {
    set internal {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        if {[[get_property $path startpoint] is_top_level_port]} continue
        if {[[get_property $path endpoint] is_top_level_port]} continue
        lappend internal $path
    }
    set path [worst_path $internal]
    if {$path eq ""} { fail "no internal hold path" }
    return $path
}

proc path_text {path} {
    set start [get_property $path startpoint]
    set from [expr {[$start is_top_level_port] ? [get_full_name $start] : [get_full_name [$start instance]]}]
    return [format "worst %.3f from %s to %s" [get_property $path slack] $from [get_full_name [get_property $path endpoint]]]
}

# Late rise slew at the cell inputs on the clock net inside the block
proc clock_pin_slew {net} {
    set slew ""
    foreach pin [get_pins -of_objects [get_nets $net]] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
        set value [get_property $pin slew_max_rise]
        if {$slew eq "" || $value > $slew} { set slew $value }
    }
    if {$slew eq ""} { fail "no cell input on clock net $net" }
    return $slew
}

proc wire_index {wire} {
    set index [lsearch -exact $::wires $wire]
    if {$index < 0} { fail "wire $wire is not among $::wires" }
    return $index
}

proc clock_drive {buffer slew wire prefix} {
    set cell [lindex [get_lib_cells -quiet */$buffer] 0]
    if {$cell eq ""} { fail "no library cell $buffer" }
    replace_cell u_soc_clk $cell
    set_input_transition $slew [get_ports clk]
    read_parasitics ${prefix}_clock[wire_index $wire].spef
    set actual [get_property [get_pins u_soc_clk/A] slew_max_rise]
    if {abs($actual - $slew) > 0.01} { fail "slew at the SoC buffer is $actual, $slew was set" }
}

# --------------------------------------------------------------
# Block alone, with its own constraints
# --------------------------------------------------------------

if {$job eq "block"} {
    set mode [setting TOP_HOLD_MODE]
    read_design [list [input_file TOP_HOLD_NETLIST]] $top [list [input_file TOP_HOLD_SPEF]]
    read_constraints [input_file TOP_HOLD_SDC]
    check_gates $mode
    group_ports
    set annotation [check_annotation {}]
    puts [format "top_hold: block %s %s pin_slew %.2f %s" $mode $annotation \
              [clock_pin_slew $clock] [path_text [internal_hold]]]
    exit 0
}

# --------------------------------------------------------------
# Flat top, routed block behind a SoC leaf buffer
# --------------------------------------------------------------

if {$job eq "flat"} {
    set mode [setting TOP_HOLD_MODE]
    set reference [setting TOP_HOLD_REFERENCE]
    lassign [mode_sdc [input_file TOP_HOLD_SDC] flat] sdc drive
    read_design [list [input_file TOP_HOLD_NETLIST] $out_dir/flat_top.v] ${top}_soc \
        [list $out_dir/flat_top.spef $out_dir/flat_top_clock[wire_index 0:0].spef]
    read_constraints $sdc
    check_gates $mode
    group_ports
    set annotation [check_annotation clk]

    # The block's own timing drives its clock port from a modelled cell with a sharp input edge. The same cell
    # as the SoC buffer, with no wire, must give the block's slack, or the parasitics did not map onto the top.
    clock_drive $drive 0 0:0 $out_dir/flat_top
    set slack [get_property [internal_hold] slack]
    puts [format "top_hold: flat %s %s identity %s worst %.3f block %.3f" $mode $annotation \
              $drive $slack $reference]
    if {abs($slack - $reference) > 0.01} { fail "$mode: the flat top with the block's own clock drive differs" }

    foreach buffer [setting TOP_HOLD_BUFFERS] {
        foreach wire $wires {
            foreach slew [setting TOP_HOLD_SLEWS] {
                clock_drive $buffer $slew $wire $out_dir/flat_top
                set path [internal_hold]
                puts [format "top_hold: flat %s buffer %s slew %s wire %s pin_slew %.2f delta %.3f %s" $mode $buffer \
                          $slew $wire [clock_pin_slew u_block/$clock] [expr {[get_property $path slack] - $reference}] \
                          [path_text $path]]
            }
        }
    }
    exit 0
}

# --------------------------------------------------------------
# Interface top, SoC registers on the ports
# --------------------------------------------------------------

# The SoC registers take an ideal clock latency at the middle of the block's registers, which is where a SoC
# tree balanced to the block puts them. Hold slack of the paths into the block then tells how late the block
# pin may be, and of the paths out of it how early. With the netlist the middle is the mean arrival over the
# block's registers, midway between early and late.
proc netlist_latency {} {
    global macros
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![string match u_block/* [get_full_name $pin]]} continue
        if {[get_property [$pin instance] ref_name] in $macros} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]

        # Registers that no clock reaches (the spare flops, whose clock pins are tied) have no arrival.
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        if {abs($early) > 1e9 || abs($late) > 1e9} continue
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} { fail "no clock arrival at a block register" }
    return [expr {$sum / $count}]
}

# The model holds its tree as the earliest and latest register (min and max clock tree path, each a table over
# the slew at its clock pin), and the middle is taken between the two.
proc model_tree {path} {
    set text [read_text $path]
    foreach side {min max} {
        set pattern "timing_type\\s*:\\s*${side}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)"
        if {[regexp -all $pattern $text] != 1 || ![regexp $pattern $text -> template values]} {
            fail "$path: no single $side clock tree path read"
        }
        set pattern "lu_table_template\\($template\\)\\s*.\\s*variable_1\\s*:\\s*input_net_transition;\\s*index_1\\(\"(\[^\"\]+)\"\\)"
        if {![regexp $pattern $text -> index]} { fail "$path: table $template not read" }
        set index [split $index ,]
        set values [split $values ,]
        if {[llength $index] != [llength $values] || [llength $index] < 2} { fail "$path: table $template not read" }
        dict set tree $side [list $index $values]
    }
    return $tree
}

proc table_value {table slew} {
    lassign $table index values
    if {$slew < [lindex $index 0] || $slew > [lindex $index end]} { fail "slew $slew outside the model's table" }
    for {set at 1} {$at < [llength $index] - 1 && $slew > [lindex $index $at]} {incr at} {}
    set x0 [lindex $index $at-1]
    set x1 [lindex $index $at]
    set y0 [lindex $values $at-1]
    set y1 [lindex $values $at]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc model_latency {tree} {
    set pin [get_pins u_block/clk]
    set early [expr {[get_property $pin arrival_min_rise] + [table_value [dict get $tree min] [get_property $pin slew_min_rise]]}]
    set late [expr {[get_property $pin arrival_max_rise] + [table_value [dict get $tree max] [get_property $pin slew_max_rise]]}]
    return [expr {($early + $late) / 2.0}]
}

# Worst slack, its start and end, and the SoC registers without a hold path
proc side_hold {side cells} {
    set paths [find_timing_paths -path_delay min $side $cells -group_path_count 100000 -endpoint_path_count 1]
    set path [worst_path $paths]
    if {$path eq ""} { fail "no hold path $side the SoC registers" }
    set timed {}
    foreach each $paths {
        set pin [get_property $each [expr {$side eq "-from" ? "startpoint" : "endpoint"}]]
        lappend timed [get_full_name [$pin instance]]
    }
    set untimed {}
    foreach cell $cells {
        if {[get_full_name $cell] ni $timed} { lappend untimed [regsub {^u_soc_(in|out)_} [get_full_name $cell] {}] }
    }
    set start [get_full_name [[get_property $path startpoint] instance]]
    return [list [get_property $path slack] $start [get_full_name [get_property $path endpoint]] \
                [expr {[llength $untimed] ? [join $untimed ,] : "none"}]]
}

if {$job eq "interface"} {
    set mode [setting TOP_HOLD_MODE]
    set model [setting TOP_HOLD_MODEL none]
    lassign [mode_sdc [input_file TOP_HOLD_SDC] interface] sdc drive
    if {$model eq "none"} {
        set prefix $out_dir/interface_top
        read_design [list [input_file TOP_HOLD_NETLIST] $out_dir/interface_top.v] ${top}_ports \
            [list $prefix.spef ${prefix}_clock[wire_index 0:0].spef]
    } else {
        set prefix $out_dir/model_top
        set tree [model_tree [input_file TOP_HOLD_MODEL]]
        read_design [list $out_dir/interface_top.v] ${top}_ports [list ${prefix}_clock[wire_index 0:0].spef] \
            [list [input_file TOP_HOLD_MODEL]]
    }
    read_constraints $sdc
    check_gates $mode
    set soc_slew [setting TOP_HOLD_SOC_SLEW 10]
    set_input_transition $soc_slew [get_ports clk_soc]
    set soc_clocks [get_pins u_soc_*/CLK]
    set soc_inputs [get_cells u_soc_in_*]
    set soc_outputs {}
    foreach cell [get_cells u_soc_out_*] {
        # The SoC samples the scan outputs in the shift mode and the functional outputs in the func mode only.
        set scan_output [string match u_soc_out_scan_out_* [get_full_name $cell]]
        if {$scan_output == ($mode eq "shift")} { lappend soc_outputs $cell }
    }
    if {$model eq "none"} {
        set annotation [check_annotation {clk clk_soc soc_d}]
        puts [format "top_hold: interface %s view netlist %s soc_inputs %d soc_outputs %d soc_slew %s" \
                  $mode $annotation [llength $soc_inputs] [llength $soc_outputs] $soc_slew]
    } else {
        puts [format "top_hold: interface %s view model %s soc_inputs %d soc_outputs %d soc_slew %s" $mode $model \
                  [llength $soc_inputs] [llength $soc_outputs] $soc_slew]
    }

    foreach case [concat [list $drive:0:0:0] [setting TOP_HOLD_CASES none]] {
        if {$case eq "none"} continue
        lassign [split $case :] buffer slew resistance capacitance
        clock_drive $buffer $slew $resistance:$capacitance $prefix
        if {$model eq "none"} {
            set latency [netlist_latency]
            set pin_slew [clock_pin_slew u_block/$clock]
        } else {
            set latency [model_latency $tree]
            set pin_slew [get_property [get_pins u_block/$clock] slew_max_rise]
        }
        set buffer_pin [get_pins u_soc_clk/Y]
        set from_buffer [expr {$latency - ([get_property $buffer_pin arrival_min_rise] + \
                                           [get_property $buffer_pin arrival_max_rise]) / 2.0}]
        set_clock_latency $latency $soc_clocks
        lassign [side_hold -from $soc_inputs] late input_from input_to untimed_inputs
        lassign [side_hold -to $soc_outputs] early output_from output_to untimed_outputs

        # Moving the SoC registers by the allowance must bring that side to zero slack.
        set_clock_latency [expr {$latency - $late}] $soc_clocks
        set late_check [lindex [side_hold -from $soc_inputs] 0]
        set_clock_latency [expr {$latency + $early}] $soc_clocks
        set early_check [lindex [side_hold -to $soc_outputs] 0]
        if {abs($late_check) > 0.01 || abs($early_check) > 0.01} {
            fail [format "SoC latency does not move the slack one for one (%.3f, %.3f)" $late_check $early_check]
        }

        puts [format "top_hold: interface %s buffer %s slew %s wire %s pin_slew %.2f latency %.2f from_buffer %.2f\
                      late %.3f input_from %s input_to %s early %.3f output_from %s output_to %s\
                      untimed_inputs %s untimed_outputs %s" $mode $buffer $slew $resistance:$capacitance \
                  $pin_slew $latency $from_buffer $late $input_from \
                  $input_to $early $output_from $output_to $untimed_inputs $untimed_outputs]
    }
    exit 0
}

if {$job ne "all"} {
    fail "unknown job $job"
}

# --------------------------------------------------------------
# Run: settings and generated tops
# --------------------------------------------------------------

set netlist [input_file TOP_HOLD_NETLIST]
set spef    [input_file TOP_HOLD_SPEF]
set sdc_dir [setting TOP_HOLD_SDC_DIR [file join [file dirname $script] .. constraints]]
set modes   [setting TOP_HOLD_MODES "func shift"]
set buffers [setting TOP_HOLD_BUFFERS "BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L"]
set slews   [setting TOP_HOLD_SLEWS "5 10 20 40 80"]
set static  [setting TOP_HOLD_STATIC scan_en]
set model   [setting TOP_HOLD_MODEL none]
set threads [sta::thread_count]

foreach mode $modes {
    set sdc($mode) [file normalize $sdc_dir/$mode.sdc]
    if {![file readable $sdc($mode)]} { fail "constraints $sdc($mode) are not readable" }
}

# Each mode's constraints read its period and port budgets (ps) from the environment.
foreach mode $modes {
    set budgets($mode) [setting TOP_HOLD_BUDGETS_$mode ""]
    if {[llength $budgets($mode)] != 3} { fail "$mode: TOP_HOLD_BUDGETS_$mode gives no period, input and output delay" }
}
if {$model ne "none"} {
    set model [input_file TOP_HOLD_MODEL]
    if {"func" ni $modes} { fail "the timing model is timed in the func mode, which is not run" }
}
wire_index 0:0
file mkdir $out_dir
set inputs [list $netlist $spef]
if {$model ne "none"} { lappend inputs $model }
foreach path $inputs {
    puts [format "top_hold: input %s %d bytes, %s" $path [file size $path] \
              [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
}

set command [list python3 [file join [file dirname $script] top_hold.py] --netlist $netlist --spef $spef \
                 --top $top --clock $clock --static {*}$static --out $out_dir --wires {*}$wires]
if {[catch {exec {*}$command} result]} {
    puts $result
    fail "tops not written"
}
puts $result

# --------------------------------------------------------------
# Run: sessions
# --------------------------------------------------------------

# Each session holds one top and one mode, and its lines are read back as key and value pairs.
proc session {label settings} {
    global out_dir script threads
    foreach {name value} $settings { set ::env($name) $value }
    set log $out_dir/$label.log
    set status [catch {exec [info nameofexecutable] -threads $threads -no_splash -no_init -exit $script >& $log}]
    set records {}
    foreach line [split [read_text $log] \n] {
        if {![string match "top_hold: *" $line]} continue
        puts $line
        if {[string match "top_hold: FAIL*" $line]} { fail "session $label failed, see $log" }
        lappend records [lrange [regexp -all -inline {\S+} $line] 3 end]
    }
    if {$status} { fail "session $label ended with an error, see $log" }
    if {![llength $records]} { fail "session $label printed no result, see $log" }
    return $records
}

proc field {record key} {
    set at [lsearch -exact $record $key]
    if {$at < 0 || $at % 2} { fail "no $key in: $record" }
    return [lindex $record $at+1]
}

proc ranked {records key} {
    if {![llength $records]} { fail "no record holds $key" }
    return [lsort -command [list apply {{key a b} {
        expr {[field $a $key] < [field $b $key] ? -1 : [field $a $key] > [field $b $key]}
    }} $key] $records]
}

proc lowest {records key} {
    return [lindex [ranked $records $key] 0]
}

set common [list TOP_HOLD_NETLIST $netlist TOP_HOLD_SPEF $spef TOP_HOLD_OUT $out_dir TOP_HOLD_WIRES $wires \
                TOP_HOLD_MODEL none]
foreach mode $modes {
    lassign $budgets($mode) period input_delay output_delay
    set settings [list {*}$common TOP_HOLD_SDC $sdc($mode) TOP_HOLD_MODE $mode PERIOD_PS $period \
                      INPUT_DELAY_PS $input_delay OUTPUT_DELAY_PS $output_delay]
    set block($mode) [lindex [session block_$mode [list {*}$settings TOP_HOLD_JOB block]] 0]

    set records [session flat_$mode [list {*}$settings TOP_HOLD_JOB flat TOP_HOLD_REFERENCE [field $block($mode) worst] \
                                          TOP_HOLD_BUFFERS $buffers TOP_HOLD_SLEWS $slews]]
    set cases($mode) [lsearch -all -inline -index 0 $records buffer]
    if {[llength $cases($mode)] != [llength $buffers] * [llength $slews] * [llength $wires]} {
        fail "$mode: [llength $cases($mode)] flat cases reported"
    }

    # The interface top is timed with the block's own drive and with the flat cases of the least and the
    # greatest slew at the block pin.
    set chosen {}
    foreach record [lreplace [ranked $cases($mode) pin_slew] 1 end-1] {
        lappend chosen [join [list [field $record buffer] [field $record slew] [field $record wire]] :]
    }
    set chosen [lsort -unique $chosen]
    set records [session interface_$mode [list {*}$settings TOP_HOLD_JOB interface TOP_HOLD_CASES $chosen]]
    set interface($mode,netlist) [lsearch -all -inline -index 0 $records buffer]
    if {[llength $interface($mode,netlist)] != 1 + [llength $chosen]} {
        fail "$mode: [llength $interface($mode,netlist)] interface cases reported"
    }

    # The views flow writes the model from the func constraints, so it is timed in that mode only.
    if {$model ne "none" && $mode eq "func"} {
        set records [session model_$mode [list {*}$settings TOP_HOLD_JOB interface TOP_HOLD_CASES $chosen \
                                              TOP_HOLD_MODEL $model]]
        set interface($mode,model) [lsearch -all -inline -index 0 $records buffer]
        if {[llength $interface($mode,model)] != 1 + [llength $chosen]} {
            fail "$mode: [llength $interface($mode,model)] model cases reported"
        }
    }
}

# --------------------------------------------------------------
# Run: summary
# --------------------------------------------------------------

set left ""
proc limit {value text} {
    global left limited_by
    if {$left eq "" || $value < $left} {
        set left $value
        set limited_by $text
    }
}

foreach mode $modes {
    set worst [lowest $cases($mode) worst]
    set deltas [lsort -real [lmap record $cases($mode) { field $record delta }]]
    puts [format "top_hold: summary %s internal block %.2f top %.2f delta %.2f to %.2f, worst with %s slew %s wire %s\
                  from %s to %s" $mode [field $block($mode) worst] [field $worst worst] [lindex $deltas 0] \
              [lindex $deltas end] [field $worst buffer] [field $worst slew] [field $worst wire] \
              [field $worst from] [field $worst to]]
    limit [field $worst worst] "internal hold, $mode, [field $worst buffer] slew [field $worst slew]\
                                wire [field $worst wire], to [field $worst to]"

    foreach view {netlist model} {
        if {![info exists interface($mode,$view)]} continue
        set late [lowest $interface($mode,$view) late]
        set early [lowest $interface($mode,$view) early]
        puts [format "top_hold: summary %s interface %s late %.2f at pin slew %s from %s to %s, early %.2f at pin\
                      slew %s from %s to %s" $mode $view [field $late late] [field $late pin_slew] \
                  [field $late input_from] [field $late input_to] [field $early early] [field $early pin_slew] \
                  [field $early output_from] [field $early output_to]]
        limit [field $late late] "input hold with the block clock late, $mode, $view, pin slew\
                                  [field $late pin_slew], to [field $late input_to]"
        limit [field $early early] "output hold with the block clock early, $mode, $view, pin slew\
                                    [field $early pin_slew], from [field $early output_from]"
    }
}
puts [format "top_hold: summary left to the SoC at its clock pin %.2f ps, limited by %s" $left $limited_by]

# The hold repair aims to leave the SoC at least this much at the clock pin (integration notes, section 4.3).
set least [setting TOP_HOLD_MIN 10]
if {$left < $least} {
    fail [format "%.2f ps of hold left to the SoC, less than %s ps" $left $least]
}
exit 0
