# ==============================================================
# slvt_share.tcl
# Threshold voltage mix of the standard cells
# ==============================================================

source [file dirname [info script]]/layout_read.tcl

set limit $::env(SLVT_LIMIT)

# Counted over logic cells, so taps, fillers and macros are left out.
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
    } else {
        puts "slvt: [$inst getName] has master [$master getName] of no known threshold"
        exit 1
    }
    incr cells
}
if {$cells == 0} {
    puts "slvt: no standard cells in $layout"
    exit 1
}

puts [format "slvt: %-10s %7s %7s" [file rootname [file tail $layout]] cells share]
foreach flavor {SL L R SRAM} name {SLVT LVT RVT SRAM} {
    set count [dict get $counts $flavor]
    puts [format "slvt: %-10s %7d %6.1f%%" $name $count [expr {100.0 * $count / $cells}]]
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
    puts [format "slvt: FAIL, SLVT share %.1f%% is over %.0f%%" $share $limit]
    exit 1
}
puts [format "slvt: PASS, SLVT share %.1f%% of %d cells, limit %.0f%%" $share $cells $limit]
