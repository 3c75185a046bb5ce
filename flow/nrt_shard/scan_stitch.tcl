# Scan chains
#
# Two chains, scan_in[k] to scan_out[k], through every scan flop of the shard
# (all on clk_core). Flops are ordered by place: rows of 5.4 um from south to
# north, snaking east and west, and the order is cut in two halves, so chain 0
# takes the south half next to the pins and chain 1 the north half.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

# The net that a port's own buffer drives, or the port's net without one
proc input_port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
}
# lsort is stable, so the row sort keeps the snake order within each row
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set half [expr {([llength $flops] + 1) / 2}]
set chains [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

foreach chain $chains index {0 1} {
    set previous [input_port_net "scan_in\[$index\]"]
    foreach entry $chain {
        set inst [lindex $entry 2]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low: the tie cell gives way to the last flop.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        # Without a buffer of its own the port would meet the last flop's
        # functional net, and every switching port needs a cell at its pin.
        set tie_net $port_net
        set port [$block findBTerm "scan_out\[$index\]"]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$index]
        set buffered [odb::dbNet_create $block scan_out_buffered_$index]
        $port connect $buffered
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $buffered
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
    }
    foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            break
        }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
    puts "scan chain $index: [llength $chain] flops"
}

# supplies of the new buffers
global_connect
