# Flat timing of the block's ports in the terms of its Liberty model, one corner: setup and hold at each
# input and clock to output at each output, all counted from the clock pin, the slack against the port
# budgets of the constraints as read, and the mean clock arrival at groups of registers

source [file join [file dirname [info script]] flat.tcl]

foreach name {NRT_SDC NRT_ARCS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

set ::clock_tree_built 1
read_sdc $::env(NRT_SDC)
set_propagated_clock [all_clocks]

# Mean of the early and late clock arrival at each clock pin, as sign-off takes it
proc mean_arrival {clock pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text { report_arrival -digits 4 $pin }
        if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        return [list - 0]
    }
    list [format %.2f [expr {$sum / $count}]] $count
}

# the clock pin of each register behind the given data pins
proc register_clocks {pins} {
    set clocks {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![regexp {^(.*)/(D|SI)$} $name -> cell]} {
            continue
        }
        set clock [get_pins -quiet $cell/CLK]
        if {$clock ne ""} {
            dict set clocks [get_full_name $clock] $clock
        }
    }
    dict values $clocks
}

proc launch_clocks {pins} {
    set clocks {}
    foreach pin $pins {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend clocks $pin
        }
    }
    return $clocks
}

# worst path of one side from or to a port: {arrival at the end, required, slack}. The path's points are
# not read, since the session stops answering for them after some thousand paths.
proc worst_path {side direction port} {
    set ends [find_timing_paths -$direction $port -path_delay $side]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    list [get_property $end arrival] [get_property $end required] [get_property $end slack]
}

# early and late arrival at an input port, over both edges
proc port_arrival {clock port} {
    with_output_to_variable text { report_arrival -digits 4 $port }
    set pattern "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+) f (-?\[0-9.\]+):(-?\[0-9.\]+)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        error "no arrival at the port [get_full_name $port]"
    }
    list [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]
}

set stream [open $::env(NRT_ARCS) w]
set period [dict create]
set clock_edge [dict create]
foreach clock {clk_core clk_mgmt} {
    dict set period $clock [get_property [get_clocks $clock] period]
    with_output_to_variable text { report_arrival -digits 4 [get_ports $clock] }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no arrival at the port $clock"
    }
    dict set clock_edge $clock $late
    puts $stream [join [list clock_port $clock $early $late] \t]
}

# port groups: {name clock inputs outputs}
set groups {}
for {set pipe 0} {$pipe < 4} {incr pipe} {
    lappend groups [list "pipe $pipe" clk_core [get_ports "pipe${pipe}_req_*"] \
                        [get_ports "pipe${pipe}_slot pipe${pipe}_rsp_*"]]
}
lappend groups [list management clk_mgmt [get_ports {mgmt_req mgmt_write mgmt_addr[*] mgmt_wdata[*]}] \
                    [get_ports {mgmt_ack mgmt_rdata[*]}]]

# Clock arrival: every register of the clock, the top's own registers (the shards are blocks when the
# top is signed off alone), and each group's port registers
foreach clock {clk_core clk_mgmt} {
    set all {}
    set own {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        lappend all $pin
        if {![string match u_shard* [get_full_name $pin]]} {
            lappend own $pin
        }
    }
    puts $stream [join [list clock_mean $clock all {*}[mean_arrival $clock $all]] \t]
    puts $stream [join [list clock_mean $clock top {*}[mean_arrival $clock $own]] \t]
}
foreach group $groups {
    lassign $group label clock inputs outputs
    set capture [register_clocks [get_fanout -from $inputs -endpoints_only -flat]]
    set launch [launch_clocks [get_fanin -to $outputs -startpoints_only -flat]]
    puts $stream [join [list clock_mean $clock "$label in" {*}[mean_arrival $clock $capture]] \t]
    puts $stream [join [list clock_mean $clock "$label out" {*}[mean_arrival $clock $launch]] \t]
}

# Slack against the budgets as the constraints set them
set budget [dict create]
foreach group $groups {
    lassign $group label clock inputs outputs
    foreach port [concat $inputs $outputs] {
        set name [get_full_name $port]
        set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
        foreach side {max min} {
            set path [worst_path $side $direction $port]
            dict set budget $name $side [expr {[llength $path] ? [format %.2f [lindex $path 2]] : "-"}]
        }
    }
}

# The same paths with no uncertainty, counted from the clock pin: setup and hold at an input, and the
# late and early clock to output at an output. These are what the Liberty model's arcs hold.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach group $groups {
    lassign $group label clock inputs outputs
    set edge [dict get $clock_edge $clock]
    foreach port $inputs {
        set name [get_full_name $port]
        set late [worst_path max from $port]
        set early [worst_path min from $port]
        set setup -
        set hold -
        if {[llength $late] || [llength $early]} {
            lassign [port_arrival $clock $port] start_early start_late
        }
        if {[llength $late]} {
            lassign $late arrival required
            set setup [format %.2f [expr {($arrival - $start_late) + ([dict get $period $clock] + $edge - $required)}]]
        }
        if {[llength $early]} {
            lassign $early arrival required
            set hold [format %.2f [expr {($required - $edge) - ($arrival - $start_early)}]]
        }
        puts $stream [join [list input $label $clock $name $setup $hold [dict get $budget $name max] \
                                [dict get $budget $name min]] \t]
    }
    foreach port $outputs {
        set name [get_full_name $port]
        set late [worst_path max to $port]
        set early [worst_path min to $port]
        set slowest [expr {[llength $late] ? [format %.2f [expr {[lindex $late 0] - $edge}]] : "-"}]
        set fastest [expr {[llength $early] ? [format %.2f [expr {[lindex $early 0] - $edge}]] : "-"}]
        puts $stream [join [list output $label $clock $name $slowest $fastest [dict get $budget $name max] \
                                [dict get $budget $name min]] \t]
    }
}
close $stream
puts "ARCS written"
