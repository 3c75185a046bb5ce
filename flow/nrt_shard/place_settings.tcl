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
