# Clock tree preparation

# Clock wires are estimated on M5, where the tree runs.
set_wire_rc -clock -layer M5

# With the memories among its sinks, the tree builder balanced them against
# the registers, and the whole tree came out about 75 ps slower. Their clock
# pins are taken off the clock here and get a branch of their own once the
# tree is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend ::memory_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "memory clock pins taken off the tree: [llength $::memory_clock_pins]"
