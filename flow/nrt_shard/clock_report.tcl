# Clock arrival at the shard's port registers, at the slow and the fast corner
#
# Port registers are those that a path from a data, reset or scan input ends
# at, or that a path to an output starts from. The reset and scan enable reach
# nearly every register, so the figures cover almost the whole tree. Offsets
# count from the mean arrival over all registers, which the port budgets use.

set kit $::env(NRT_KIT)
set report $::env(NRT_REPORT)

# libraries, one set a corner
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(NRT_MACRO_LEFS) {
    read_lef $lef
}
set corners {slow SS fast FF}
define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
    foreach vt {LVT SLVT} {
        foreach library [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                             OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                             SEQ_${vt}_${suffix}_nldm_220123.lib] {
            read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$library
        }
    }
    foreach lib $::env(NRT_MACRO_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# design, constraints after the tree, and wires
if {[file extension $::env(NRT_DB)] eq ".def"} {
    read_def $::env(NRT_DB)
} else {
    read_db $::env(NRT_DB)
}
set ::clock_tree_built 1
read_sdc $::env(NRT_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
if {[info exists ::env(NRT_ROUTED)]} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $report.spef
    read_spef $report.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

proc is_memory {inst} {
    [[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock
}

# Clock pin of a register instance
proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
            return [get_full_name $pin]
        }
    }
    return ""
}

# registers on port paths
set data_inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend data_inputs $port
    }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    set inst [$pin instance]
    if {[is_memory $inst]} continue
    set clock [clock_pin $inst]
    if {$clock ne ""} {
        dict set port_registers $clock 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[sta::is_clock $pin]} {
        dict set port_registers [get_full_name $pin] 1
    }
}

# Arrival of the rising edge at a clock pin, midway between early and late
proc arrival {pin corner} {
    set head "(clk_core ^) r "
    with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# registers of the tree, without clock gates and memories
set sinks {}
set memories {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[is_memory $inst]} {
        lappend memories [get_full_name $pin]
        continue
    }
    if {[string match ICG* [get_property [$inst liberty_cell] name]]} continue
    lappend sinks [get_full_name $pin]
}

set out [open $report.clock w]
puts $out [format "%-6s %8s %8s %8s %8s %8s %10s %10s" corner sinks mean_ps min_ps max_ps skew_ps port_regs port_off_ps]
dict for {corner suffix} $corners {
    set times {}
    foreach pin $sinks {
        set time [arrival $pin $corner]
        if {$time ne ""} {
            dict set times $pin $time
        }
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin time} $times {
        if {![dict exists $port_registers $pin]} continue
        incr count
        if {abs($time - $mean) > $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_pin $pin
        }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $out [format "%-6s %8d %8.1f %8.1f %8.1f %8.1f %10d %10.1f" $corner [llength $values] $mean $low $high \
        [expr {$high - $low}] $count $worst]
    puts $out "       farthest port register: $worst_pin"
    foreach pin $memories {
        set time [arrival $pin $corner]
        if {$time ne ""} {
            puts $out [format "       memory %s at %.1f ps (%+.1f from the mean)" $pin $time [expr {$time - $mean}]]
        }
    }
}

# Scan enable reaches every flop, so it needs a buffer tree of its own.
set block [ord::get_db_block]
set levels 0
set buffers 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next]} {
        incr levels
    }
    set nets $next
}
puts $out "scan_en tree: $buffers buffers and inverters in $levels levels, at most $widest loads on a net"
close $out

set text [open $report.clock]
puts [read $text]
close $text
