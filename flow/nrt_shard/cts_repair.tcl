# Memory clocks, then timing repair against the built tree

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

# The memories get a branch of their own from the trunk: one buffer, beside
# the trunk's driver (or its port), that drives a buffer for each memory, so
# the trunk sees a single load more. The long wires up to the pins, up to
# 290 um away, are then buffered. Once routed, the memories are still clocked
# 45 to 160 ps after the registers at the slow corner, since the clock enters
# at the south-east corner. The hold repair below pays for it on the shared
# write bus.
set branch [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clkmem_branch]
set branch_net [odb::dbNet_create $block clkmem_branch_net]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $trunk
[$branch findITerm Y] connect $branch_net
$branch setLocation {*}$trunk_place
$branch setPlacementStatus PLACED

# The tree stays as built: every register is a port register, whose arrival
# must stay near the mean. Its cells and nets are marked dont_touch, which
# holds for the later steps too, so that neither the repairs nor the buffering
# of the memory clocks below change it.
set clock_cells 0
set nets [list [$port getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] || $inst eq $branch} continue
            $inst setDoNotTouch 1
            incr clock_cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}
puts "clock tree: $clock_cells cells kept as built"

# memory buffers
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
foreach entry $::memory_clock_pins {
    lassign $entry name original_net
    set memory [$block findInst $name]
    set pin [$memory findITerm clk]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create $block $buffer_master clkmem_$label]
    set net [odb::dbNet_create $block clkmem_${label}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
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
