# Placement settings

# Clock wires are estimated on M5, where the tree will run, rather than at the
# platform's default resistance.
set_wire_rc -clock -layer M5

# Channels between memory pairs carry every memory pin out to the logic band,
# and global routing overflowed at their mouths once the placer had filled
# them. Soft blockages keep the placer out of each channel and of the band
# just below it, while repair may still put buffers there.
set mouth_depth 5.4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [list [[$inst getBBox] xMin] $inst]
    }
}
set memories [lsort -integer -index 0 $memories]
foreach left [lrange $memories 0 end-1] right [lrange $memories 1 end] {
    set left_box [[lindex $left 1] getBBox]
    set right_box [[lindex $right 1] getBBox]
    if {[$right_box xMin] - [$left_box xMax] < 2 * $dbu} continue
    set bottom [expr {[$left_box yMin] - round($mouth_depth * $dbu)}]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] $bottom [$right_box xMin] [$left_box yMax]]
    $blockage setSoft
}

# The south pins hold the M5 straps off the bottom row's VSS rail, so that
# rail has no via up to the grid below the pins. Cells stay out of that row
# there, one strap pitch (4.32 um) past the pins at either end.
set die [$block getDieArea]
set pins_left [$die xMax]
set pins_right [$die xMin]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == [$die yMin]} {
                set pins_left [expr {min($pins_left, [$box xMin])}]
                set pins_right [expr {max($pins_right, [$box xMax])}]
            }
        }
    }
}
set margin [expr {round(4.32 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set left [expr {max($pins_left - $margin, [$die xMin])}]
set right [expr {min($pins_right + $margin, [$die xMax])}]
set bottom [$die yMin]
set top [expr {$bottom + $row_height}]

# The blockage leaves out the taps and end caps of that row.
set fixed {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] < $top && [$box xMax] > $left && [$box xMin] < $right} {
        lappend fixed [list [$box xMin] [$box xMax]]
    }
}
set start $left
foreach span [lsort -integer -index 0 $fixed] {
    lassign $span low high
    if {$low > $start} {
        odb::dbBlockage_create $block $start $bottom $low $top
    }
    set start [expr {max($start, $high)}]
}
if {$start < $right} {
    odb::dbBlockage_create $block $start $bottom $right $top
}
