# Slew at every pin of the clock trees against the SDC's clock-path limits

foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SPEF CHECK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach path [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

# Limits as the SDC sets them. The command is wrapped, so limits set
# through variables or sourced files are seen too.
set clock_limits {}
rename set_max_transition real_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -regexp $args {^[0-9.eE+-]+$}] 0]
        foreach clock [lindex $args end] {
            dict set ::clock_limits [get_name $clock] $value
        }
    }
    real_set_max_transition {*}$args
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

if {[dict size $clock_limits] == 0} {
    error "$::env(CHECK_SDC) sets no clock-path slew limit"
}
dict for {clock value} $clock_limits {
    puts "LIMIT $clock $value"
}

# every pin and port on the clock nets
set pins 0
set over 0
set worst_slew 0
set worst_pin none
foreach net [sta::find_all_clk_nets] {
    foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
        set limit {}
        foreach clock [get_property $pin clocks] {
            if {[dict exists $clock_limits [get_name $clock]]} {
                lappend limit [dict get $clock_limits [get_name $clock]]
            }
        }
        if {$limit eq ""} {
            continue
        }
        set limit [tcl::mathfunc::min {*}$limit]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr pins
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
            puts [format "OVER %s %.1f %.1f" [get_full_name $pin] $slew $limit]
        }
    }
}
puts [format "WORST %s %.1f" $worst_pin $worst_slew]
puts "PINS $pins OVER $over"
