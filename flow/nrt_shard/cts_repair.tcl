# Memories on the register tree, then timing repair against the built tree

set block [ord::get_db_block]
set db [ord::get_db]

# The trunk: the clock net below any buffers that carry clk_core in from its
# port, where the tree first branches
set port [$block findBTerm clk_core]
set trunk [$port getNet]
set port_box [$port getBBox]
set trunk_place [list [$port_box xMin] [$port_box yMin]]
while {1} {
    set loads [lmap iterm [$trunk getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set trunk_place [$inst getLocation]
    set trunk [[$inst findITerm Y] getNet]
}

# Each memory gets a buffer of its own on the trunk, placed beside the
# trunk's driver (or its port), and the long wires up to the pins, up to
# 230 um away, are buffered. The far memories are still clocked 40 to 90 ps after the registers, which
# the hold repair below pays for on the shared write bus.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
foreach entry $::memory_clock_pins {
    lassign $entry name original_net
    set memory [$block findInst $name]
    set pin [$memory findITerm clk]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create $block $buffer_master clkmem_$label]
    set net [odb::dbNet_create $block clkmem_${label}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}$trunk_place
    $buffer setPlacementStatus PLACED
}
puts "memory clocks: [llength $::memory_clock_pins] buffers on [$trunk getName]"
global_connect
detailed_placement
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
detailed_placement
global_connect

# Constraints again, now that the port delays can follow the tree
set ::clock_tree_built 1
source $::env(SHARD_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
