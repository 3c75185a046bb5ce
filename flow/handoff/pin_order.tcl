# Pipe pin orders as placed in a layout, for chip integration (CSV)
#
# The edge and the order come from the pin shapes alone: the order counts along the edge outward from
# the spine, which runs across the die's middle.

read_db $::env(NRT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]

# {pipe {distance name edge x y layer}}
set pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![regexp {^pipe(\d)_} $name -> pipe]} {
        continue
    }
    set pin [lindex [$term getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        set edge north
    }
    dict lappend pins $pipe [list [expr {abs($y - $middle)}] $name $edge $x $y [[$box getTechLayer] getName]]
}

set units [$block getDbUnitsPerMicron]
set stream [open $::env(NRT_CSV) w]
puts $stream "# nrt_top pipe pin orders written by flow/handoff/pin_order.tcl (make handoff) from the routed layout"
puts $stream "pin,edge,order,x_um,y_um,layer"
foreach pipe [lsort [dict keys $pins]] {
    set order 1
    foreach entry [lsort -real -index 0 [dict get $pins $pipe]] {
        lassign $entry distance name edge x y layer
        puts $stream [format "%s,%s,%d,%.3f,%.3f,%s" $name $edge $order [expr {$x / $units}] [expr {$y / $units}] \
                          $layer]
        incr order
    }
}
close $stream
