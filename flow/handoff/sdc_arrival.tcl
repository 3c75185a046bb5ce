# Clock arrival at every register of one level, in one mode and corner, as sign-off times it

foreach name {NRT_CELL_LIBS NRT_NETLIST NRT_DESIGN NRT_SPEF NRT_SDC NRT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set block_libs [expr {[info exists ::env(NRT_BLOCK_LIBS)] ? $::env(NRT_BLOCK_LIBS) : ""}]
foreach path [concat $::env(NRT_CELL_LIBS) $block_libs $::env(NRT_NETLIST) $::env(NRT_SPEF) $::env(NRT_SDC)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# Only flops of the cell libraries count as registers. Memories and the shard's view are blocks.
set register_libraries {}
foreach lib $::env(NRT_CELL_LIBS) {
    read_liberty $lib
}
foreach library [get_libs *] {
    dict set register_libraries [get_name $library] 1
}
foreach lib $block_libs {
    read_liberty $lib
}
read_verilog $::env(NRT_NETLIST)
link_design $::env(NRT_DESIGN)
read_spef $::env(NRT_SPEF)

# The constraints, without sign-off's procedures. Their at_mean_arrival only gives the budgets a reference,
# so here the budgets take the bare clock, and the clocks it names are recorded.
set budget_clocks {}
proc at_mean_arrival {clock} {
    if {$clock ni $::budget_clocks} {
        lappend ::budget_clocks $clock
    }
    list -clock $clock
}
proc read_constraints {path} {
    set file [open $path]
    set command ""
    while {[gets $file line] >= 0} {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^\s*source\s+(\S+)\s*$} $command -> sourced]} {
            if {[file tail $sourced] ne "sdc.tcl" || [file tail [file dirname $sourced]] ne "signoff"} {
                error "$path sources $sourced, which the hand-off cannot follow"
            }
        } else {
            uplevel #0 $command
        }
        set command ""
    }
    close $file
    if {[string trim $command] ne ""} {
        error "$path ends inside a command"
    }
}
read_constraints $::env(NRT_SDC)
if {![llength $budget_clocks]} {
    error "$::env(NRT_SDC) places no budget at the mean clock arrival"
}

# Sign-off times the built tree propagated, and reads the parasitics again once the loads are set.
set_propagated_clock [all_clocks]
read_spef $::env(NRT_SPEF)

# one line a register: clock, clock pin, early and late arrival of the rising edge (ps)
set out [open $::env(NRT_OUT).new w]
set counted 0
foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] liberty_cell]
    if {![dict exists $register_libraries [get_name [$cell liberty_library]]]} {
        continue
    }
    set name [get_full_name $pin]
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set report [sta::redirect_string_end]
    set rising {}
    set reached {}
    foreach line [split [string trim $report] \n] {
        if {$line eq ""} {
            continue
        }
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge early late]} {
            error "cannot read the arrival at $name: $line"
        }
        if {$clock ni $budget_clocks || ![regexp {[0-9]} [string range $line [string first ")" $line] end]]} {
            continue
        }
        lappend reached $clock
        if {$edge eq "^" && [string is double -strict $early] && [string is double -strict $late]} {
            lappend rising [list $clock $early $late]
        }
    }
    if {[llength $reached] == 0} {
        continue
    }
    if {[llength $rising] != 1 || [llength [lsort -unique $reached]] != 1} {
        error "the budget clocks reach $name otherwise than by one rising edge: $report"
    }
    lassign [lindex $rising 0] clock early late
    puts $out [join [list $clock $name $early $late] \t]
    incr counted
}
close $out
if {$counted == 0} {
    error "no register of the cell libraries takes [join $budget_clocks {, }]"
}
file rename -force $::env(NRT_OUT).new $::env(NRT_OUT)
puts "clock arrival at $counted registers written to $::env(NRT_OUT)"
