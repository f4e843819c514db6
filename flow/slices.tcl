# ==============================================================
# slices.tcl
# Bit-slice placement of transpose and stage registers
# ==============================================================

# Each group is placed as bands of rows, one band for each bit, with the words of that bit side by side.
# Groups of one lane follow each other eastwards from its origin. The outline's placement settings give the
# lanes and groups (slice_lanes, slice_groups).
set slice_gap 4.0
set slice_spread 1.5
set slice_report $flow_dir/slices.txt

# --------------------------------------------------------------
# Helpers
# --------------------------------------------------------------

# Splits a flop name into its word, named by all indexes but the last, and its bit, the last index.
proc slice_key {name} {
    set name [string map {\\ {}} $name]
    regsub {\$.*$} $name {} name
    set numbers [lmap {match number} [regexp -all -inline {\[([0-9]+)\]} $name] { set number }]
    if {![llength $numbers]} { return {} }
    regsub -all {\[[0-9]+\]} $name {} stem
    list [list $stem {*}[lrange $numbers 0 end-1]] [lindex $numbers end]
}

# First x at or after the given one where a cell of this width clears the cells already fixed in the row.
proc free_x {y x width} {
    global taken
    if {![dict exists $taken $y]} { return $x }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [dict get $taken $y] {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set x $right
                set moved 1
            }
        }
    }
    return $x
}

proc row_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y == [$box yMin]} { return $row }
    }
    return ""
}

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]

set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

set report [open $slice_report w]
set lane_x [dict create]
foreach {lane x_share y_share} $slice_lanes {
    dict set lane_x $lane [expr {[$die xMin] + round($x_share * [$die dx] / $site_w) * $site_w}]
    dict set lane_y $lane [expr {[$die yMin] + round($y_share * [$die dy] / $row_h) * $row_h}]
}

foreach {lane pattern per_row} $slice_groups {
    set words [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![string match $pattern [$inst getName]]} continue
        set key [slice_key [$inst getName]]
        if {$key eq ""} continue
        dict lappend words [lindex $key 0] [list [lindex $key 1] $inst]
    }
    if {![dict size $words]} {
        error "slices: no register matches $pattern"
    }

    set word_list   [lsort -dictionary [dict keys $words]]
    set rows_in_bit [expr {int(ceil(double([llength $word_list]) / $per_row))}]
    set origin_x    [dict get $lane_x $lane]
    set origin_y    [dict get $lane_y $lane]
    set pitch       [expr {int(ceil($slice_spread * [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth] / $site_w)) * $site_w}]
    set placed      0

    foreach word $word_list {
        set index [lsearch -exact $word_list $word]
        foreach entry [dict get $words $word] {
            lassign $entry bit inst
            set row_number [expr {2 * ($bit * $rows_in_bit + $index / $per_row)}]
            set y [expr {$origin_y + $row_number * $row_h}]
            set width [[$inst getMaster] getWidth]
            set x [free_x $y [expr {$origin_x + ($index % $per_row) * $pitch}] $width]
            dict lappend taken $y [list $x [expr {$x + $width}]]
            set row [row_at $block $x $y]
            if {$row eq ""} {
                error "slices: [$inst getName] falls outside the rows at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            puts $report "[$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
            incr placed
        }
    }

    set next_x [expr {$origin_x + min($per_row, [llength $word_list]) * $pitch + round($slice_gap * $dbu / $site_w) * $site_w}]
    dict set lane_x $lane $next_x
    puts "slices: $pattern, $placed registers in [llength $word_list] words,\
          x [expr {double($origin_x) / $dbu}] to [expr {double($next_x) / $dbu}] um"
}
close $report
