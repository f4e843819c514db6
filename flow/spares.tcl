# ==============================================================
# spares.tcl
# Spare cell islands for metal-only changes
# ==============================================================

set input_db $::env(FLOW_DIR)/place.odb
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Island content
# --------------------------------------------------------------

# One row of cells per island, west to east. An island fits between the rows of the bit slices, which
# take every other row. The low tie cell drives every spare input of the island, the flops' clock pins
# too, and the high one is kept as a spare constant. On the clock tree the 158 spare flops raised the
# insertion delay by 12 ps and cost about 7 ps of setup slack (run R12), so a change that uses a flop
# joins its clock pin to the nearest leaf net of the tree instead.
set island_rows {
    {SDFHx1 flop_a  NAND2x1 nand_a  NAND2x1 nand_b  NOR2x1 nor_a  NOR2x1 nor_b  AOI21x1 aoi  TIELOx1 tie_lo
     SDFHx1 flop_b  INVx2 inv_a  INVx2 inv_b  BUFx4 buf  OAI21x1 oai  XOR2x2 xor  TIEHIx1 tie_hi}
}

# Islands sit on a square grid over the outline, each moved to the nearest legal spot within the search radius.
# The grid's pitch is the outline's (spare_pitch), so that the islands come to 1.5% to 2% of the cell area.
source [file join $::env(FLOW_OUTLINE) placement.tcl]
set island_pitch  $spare_pitch
set island_reach  16.0
set search_radius 8.0
set pin_margin    4.0
set edge_margin   0.5
set macro_margin  2.5
set slice_margin  1.0

# --------------------------------------------------------------
# Rows and blocked spans
# --------------------------------------------------------------

set die       [$block getDieArea]
set site      [[lindex [$block getRows] 0] getSite]
set site_w    [$site getWidth]
set row_h     [$site getHeight]
set die_w     [$die xMax]
set die_h     [$die yMax]

# The inner corner of an L is the outline's one vertex inside its bounding box. A rectangle has none, and its
# arms are then the whole box.
set arm_w $die_w
set arm_h $die_h
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > 0 && $x < $die_w && $y > 0 && $y < $die_h} {
        set arm_w $x
        set arm_h $y
    }
}

# Row spans by their lower edge
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Spans that no island may overlap: fixed cells (taps, bit-slice registers) with their margin, and macros
# with theirs
set blocked [dict create]
proc block_box {x0 y0 x1 y1} {
    global blocked row_h
    set y [expr {($y0 / $row_h) * $row_h}]
    while {$y < $y1} {
        dict lappend blocked $y [list $x0 $x1]
        incr y $row_h
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set margin [expr {round($macro_margin * $dbu)}]
        block_box [expr {[$box xMin] - $margin}] [expr {max(0, [$box yMin] - $margin)}] \
                  [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    } elseif {[$inst isFixed]} {
        set margin [expr {[string match SDFH* [[$inst getMaster] getName]] ? round($slice_margin * $dbu) : 0}]
        block_box [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]
    }
}

proc inside_rows {y x0 x1} {
    global row_spans
    if {![dict exists $row_spans $y]} { return "" }
    foreach span [dict get $row_spans $y] {
        lassign $span left right orient
        if {$x0 >= $left && $x1 <= $right} { return $orient }
    }
    return ""
}

proc is_free {y x0 x1} {
    global blocked
    if {![dict exists $blocked $y]} { return 1 }
    foreach span [dict get $blocked $y] {
        lassign $span left right
        if {$x0 < $right && $x1 > $left} { return 0 }
    }
    return 1
}

# An island's box with its margins must lie in one arm of the outline. The pins stand on the west and south
# edges, which keep the wider margin for their access.
proc inside_outline {x0 y0 x1 y1} {
    global die_w die_h arm_w arm_h pin_margin edge_margin dbu
    set x0 [expr {$x0 - round($pin_margin * $dbu)}]
    set y0 [expr {$y0 - round($pin_margin * $dbu)}]
    set x1 [expr {$x1 + round($edge_margin * $dbu)}]
    set y1 [expr {$y1 + round($edge_margin * $dbu)}]
    if {$x0 < 0 || $y0 < 0} { return 0 }
    expr {($x1 <= $die_w && $y1 <= $arm_h) || ($x1 <= $arm_w && $y1 <= $die_h)}
}

# --------------------------------------------------------------
# Island positions
# --------------------------------------------------------------

set widths {}
foreach cells $island_rows {
    set width 0
    foreach {master name} $cells {
        incr width [[$db findMaster ${master}_ASAP7_75t_L] getWidth]
    }
    lappend widths $width
}
set island_w [tcl::mathfunc::max {*}$widths]
set island_h [expr {[llength $island_rows] * $row_h}]

# Offsets from a grid point in whole row pairs and ten-site steps, nearest first
set step_x  [expr {10 * $site_w}]
set reach_x [expr {int($search_radius * $dbu / $step_x)}]
set reach_y [expr {int($search_radius * $dbu / $island_h)}]
set offsets {}
for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    for {set j -$reach_y} {$j <= $reach_y} {incr j} {
        set dx [expr {$i * $step_x}]
        set dy [expr {$j * $island_h}]
        lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

# Nearest legal island origin to a point, or an empty list
proc island_spot {gx gy} {
    global island_w island_h site_w offsets search_radius dbu island_rows row_h
    set x_start [expr {(($gx - $island_w / 2) / $site_w) * $site_w}]
    set y_start [expr {(($gy - $island_h / 2) / $island_h) * $island_h}]
    foreach offset $offsets {
        lassign $offset distance dx dy
        if {$distance > $search_radius * $dbu} break
        set x0 [expr {$x_start + $dx}]
        set y0 [expr {$y_start + $dy}]
        set x1 [expr {$x0 + $island_w}]
        if {![inside_outline $x0 $y0 $x1 [expr {$y0 + $island_h}]]} continue
        set orients {}
        set fits 1
        for {set r 0} {$r < [llength $island_rows]} {incr r} {
            set y [expr {$y0 + $r * $row_h}]
            set orient [inside_rows $y $x0 $x1]
            if {$orient eq "" || ![is_free $y $x0 $x1]} {
                set fits 0
                break
            }
            lappend orients $orient
        }
        if {$fits} {
            return [list $x0 $y0 $orients]
        }
    }
    return {}
}

proc add_island {spot} {
    global islands island_w island_h
    lappend islands $spot
    lassign $spot x0 y0
    block_box $x0 $y0 [expr {$x0 + $island_w}] [expr {$y0 + $island_h}]
}

set pitch   [expr {round($island_pitch * $dbu)}]
set islands {}
for {set gy [expr {$pitch / 2}]} {$gy < $die_h} {incr gy $pitch} {
    for {set gx [expr {$pitch / 2}]} {$gx < $die_w} {incr gx $pitch} {
        if {$gx > $arm_w && $gy > $arm_h} continue
        set spot [island_spot $gx $gy]
        if {$spot ne ""} {
            add_island $spot
        }
    }
}
set grid_islands [llength $islands]

# Row positions farther than the reach from every island get an island of their own, farthest first.
set samples {}
set sample_step [expr {round(2.0 * $dbu)}]
dict for {y spans} $row_spans {
    foreach span $spans {
        lassign $span left right
        for {set x $left} {$x <= $right} {incr x $sample_step} {
            lappend samples [list $x $y]
        }
    }
}

# Distance of every sample to its nearest island, kept up to date as islands are added
proc island_distance {x y spot} {
    global island_w island_h
    lassign $spot x0 y0
    expr {hypot($x - $x0 - $island_w / 2.0, $y - $y0 - $island_h / 2.0)}
}
set distances {}
foreach sample $samples {
    set best 1e12
    foreach spot $islands {
        set best [expr {min($best, [island_distance {*}$sample $spot])}]
    }
    lappend distances $best
}

# A sample whose spot fails is set aside with the samples around it, so that the search ends.
set reach     [expr {$island_reach * $dbu}]
set set_aside [expr {3.0 * $dbu}]
set skipped   [lrepeat [llength $samples] 0]
while 1 {
    set farthest -1
    set index 0
    foreach distance $distances skip $skipped {
        if {!$skip && $distance > $reach && ($farthest < 0 || $distance > [lindex $distances $farthest])} {
            set farthest $index
        }
        incr index
    }
    if {$farthest < 0} break
    lassign [lindex $samples $farthest] x y
    set spot [island_spot $x $y]
    set index 0
    foreach sample $samples distance $distances {
        if {$spot ne ""} {
            lset distances $index [expr {min($distance, [island_distance {*}$sample $spot])}]
        } elseif {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y) <= $set_aside} {
            lset skipped $index 1
        }
        incr index
    }
    if {$spot ne ""} {
        add_island $spot
    }
}
set farthest [tcl::mathfunc::max {*}$distances]

# --------------------------------------------------------------
# Cells and ties
# --------------------------------------------------------------

set cell_count 0
set cell_area  0.0
set index 0
foreach island $islands {
    lassign $island x0 y0 orients
    set prefix [format spare_%02d $index]
    # The net must not share its name with the tie cell, or the timer drops the net's parasitics.
    set tie_net [odb::dbNet_create $block ${prefix}_tied_low]
    set inputs  {}
    set members {}
    for {set r 0} {$r < [llength $island_rows]} {incr r} {
        set x $x0
        set y [expr {$y0 + $r * $row_h}]
        foreach {master name} [lindex $island_rows $r] {
            set cell [$db findMaster ${master}_ASAP7_75t_L]
            set inst [odb::dbInst_create $block $cell ${prefix}_$name]
            $inst setOrient [lindex $orients $r]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$cell getWidth]
            incr cell_count
            set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
            foreach mterm [$cell getMTerms] {
                set pin  [$mterm getName]
                set type [$mterm getSigType]
                if {$type eq "POWER" || $type eq "GROUND"} continue
                if {$master eq "TIELOx1"} {
                    [$inst findITerm $pin] connect $tie_net
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    lappend inputs [$inst findITerm $pin]
                }
            }
            lappend members $inst
        }
    }
    foreach iterm $inputs {
        $iterm connect $tie_net
    }
    foreach inst $members {
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    incr index
}
global_connect

# --------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------

detailed_placement
check_placement -verbose

set std_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set std_area [expr {$std_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts "spares: [llength $islands] islands, $grid_islands on the grid, farthest row position\
      [format %.1f [expr {$farthest / $dbu}]] um from an island"
puts "spares: $cell_count cells, [format %.1f $cell_area] um2, [format %.2f [expr {100.0 * $cell_area / $std_area}]]%\
      of [format %.1f $std_area] um2 of standard cells"

write_db  $flow_dir/spares.odb
write_def $flow_dir/spares.def
