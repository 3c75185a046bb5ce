# doc/pin_order.rst from the pins of a floorplan database, in the orders of pin_order.tcl
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] pin_order.tcl]

read_db $::env(NRT_ODB)
set block [ord::get_db_block]

proc pin_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc table_line {widths cells} {
  set line {}
  foreach width $widths cell $cells {
    lappend line [format "%-${width}s" $cell]
  }
  string trimright [join $line "  "]
}

set out [open $::env(NRT_DOC) w]
puts $out "Pipe pin orders"
puts $out "==============="
puts $out ""
puts $out "Each pipe's 145 pins lie on M4 along the edge of the die that faces its forwarding stage, beside"
puts $out "its home shard and starting next to the spine. The pin script places them in the orders below,"
puts $out "and this page is written from the placed floorplan (\`\`make pin-order-top\`\`), so the two agree."
puts $out "Coordinates are pin centres in micrometres, with the origin at the south-west corner of the die."
puts $out "Position 1 is nearest the spine."

dict for {pipe side} $::plan::pipe_side {
  lassign $side edge half
  set title "Pipe $pipe ($edge edge, [expr { $half eq "north" ? "upper" : "lower" }] half)"
  puts $out ""
  puts $out $title
  puts $out [string repeat "-" [string length $title]]
  puts $out ""
  set widths {8 26 8 8}
  set rule [table_line $widths [lmap width $widths { string repeat "=" $width }]]
  puts $out $rule
  puts $out [table_line $widths {position pin x y}]
  puts $out $rule
  set position 1
  foreach name [::plan::pipe_pins $pipe] {
    lassign [pin_place $name] x y
    puts $out [table_line $widths [list $position "``$name``" [format %.3f $x] [format %.3f $y]]]
    incr position
  }
  puts $out $rule
}
close $out
