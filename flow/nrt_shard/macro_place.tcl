# Shard memories: mirrored pairs along the north (outer) edge, from the west
#
# Each pair faces its pins into a shared channel: the left memory is mirrored
# (MY, pins east) and the right one stays R0 (pins west). Pairs stand back to
# back, and the row is flush with the north and west core edges, so no sliver
# of row too short for a tap is left beside a memory. The logic band and the
# station take the south part of the core, on the spine side, and any width
# left east of the pairs, beside the station (the 1,024-entry shard's two pairs).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Positions snap to the M4/M5 pitch, so that the memory pins lie on tracks.
set pitch 0.048
proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
set memories [lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]
}}} $memories]
set pairs [expr {[llength $memories] / 2}]
if {[llength $memories] ni {4 8}} {
    utl::error FLW 8001 "expected 4 or 8 shard memories, found [llength $memories]"
}

set master [[lindex $memories 0] getMaster]
set memory_width [expr {[$master getWidth] / double($dbu)}]
set memory_height [expr {[$master getHeight] / double($dbu)}]

# The channel takes an even share of the width left by the memories, at most
# 14.08 um; any rest of a wider outline goes to the logic at the east end.
# Pairs stand a small gap apart, because the memories' M4 shapes reach their
# edges and two of them abutting break the M4 spacing rule.
set pair_gap 0.288
set spare [expr {$core_right - $core_left - 2 * $pairs * $memory_width - ($pairs - 1) * $pair_gap}]
set channel [snap_down [expr {min(14.08, $spare / double($pairs))}] $pitch]
if {$channel < 12.0} {
    utl::error FLW 8002 "memory channel of [format %.2f $channel] um is too narrow"
}
set pair_pitch [snap_down [expr {2 * $memory_width + $channel + $pair_gap}] $pitch]
set row_y [snap_down [expr {$core_top - $memory_height}] $pitch]

set pair 0
foreach {left right} $memories {
    set left_x [snap_down [expr {$core_left + $pair * $pair_pitch}] $pitch]
    set right_x [snap_down [expr {$left_x + $memory_width + $channel}] $pitch]
    place_macro -macro_name [$left getName] -location [list $left_x $row_y] -orientation MY -exact
    place_macro -macro_name [$right getName] -location [list $right_x $row_y] -orientation R0 -exact
    $left setPlacementStatus LOCKED
    $right setPlacementStatus LOCKED
    puts "memory pair $pair: [$left getName] MY at $left_x, [$right getName] R0 at $right_x, channel [format %.3f [expr {$right_x - $left_x - $memory_width}]] um"
    incr pair
}
