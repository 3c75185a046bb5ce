# Hand-off constraints of one level and mode: the project's SDC with every budget reference written out

set constraints ""
set arrival_files {}
set layout ""
set parasitics ""
set step 0.01
set out ""
foreach {option value} $argv {
    switch -- $option {
        --constraints { set constraints $value }
        --arrival {
            if {![regexp {^([^=]+)=(.+)$} $value -> corner path]} {
                error "--arrival takes CORNER=FILE, not $value"
            }
            dict set arrival_files $corner $path
        }
        --layout { set layout $value }
        --parasitics { set parasitics $value }
        --step { set step $value }
        --out { set out $value }
        default { error "unknown option $option" }
    }
}
if {$constraints eq "" || $out eq "" || $layout eq "" || $parasitics eq "" || [dict size $arrival_files] == 0
    || ![string is double -strict $step] || $step <= 0} {
    error "usage: sdc.tcl --constraints SDC --arrival CORNER=TSV ... --layout TEXT --parasitics TEXT\
        \[--step PS\] --out FILE"
}
set corners [dict keys $arrival_files]

# clock -> corner -> pin -> early and late arrival of the rising edge (ps)
set arrival {}
dict for {corner path} $arrival_files {
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[llength [set fields [split $line \t]]] != 4} {
            error "$path: cannot read line: $line"
        }
        lassign $fields clock pin early late
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "$path: cannot read line: $line"
        }
        dict set arrival $clock $corner $pin [list $early $late]
    }
    close $file
}

# Sign-off's rule at each corner: the register nearest the mean arrival of all the clock's registers, each
# register's arrival being the mid-point of its early and late arrival.
proc nearest {pins} {
    set sum 0.0
    dict for {pin times} $pins {
        set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2.0}]
    }
    set mean [expr {$sum / [dict size $pins]}]
    set best ""
    dict for {pin times} $pins {
        set distance [expr {abs([tcl::mathop::+ {*}$times] / 2.0 - $mean)}]
        if {$best eq "" || $distance < $closest} {
            set best $pin
            set closest $distance
        }
    }
    return $best
}

# How much later sign-off's register arrives than PIN at one corner, early and late. A budget moves with its
# reference's late arrival for setup and its early arrival for hold.
proc lags {clock pin corner} {
    set times [dict get $::arrival $clock $corner]
    lmap then [dict get $times [dict get $::nearest $clock $corner]] now [dict get $times $pin] {
        expr {$then - $now}
    }
}

# An SDC serves every corner, so a budget can only be moved by one amount a side: the mid-point of the lags
# over the corners, in steps of the written numbers' resolution.
proc shifts {clock pin} {
    lmap side {0 1} {
        set values [lmap corner $::corners { lindex [lags $clock $pin $corner] $side }]
        set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
        expr {round($middle / $::step) * $::step}
    }
}
proc residuals {clock pin corner shifts} {
    lmap lag [lags $clock $pin $corner] shift $shifts {
        expr {$shift - $lag}
    }
}
proc worst_residual {clock pin} {
    set shifts [shifts $clock $pin]
    set worst 0.0
    foreach corner $::corners {
        foreach residual [residuals $clock $pin $corner $shifts] {
            set worst [expr {max($worst, abs($residual))}]
        }
    }
    return $worst
}

# Each clock gets the register whose arrival, moved by its shifts, stays closest to sign-off's register at
# every corner, early and late. On a tie the first corner's choice is kept.
set nearest {}
set reference {}
set shift {}
dict for {clock times} $arrival {
    set pins [dict keys [dict get $times [lindex $corners 0]]]
    foreach corner $corners {
        if {![dict exists $times $corner]} {
            error "$clock has no registers at $corner"
        }
        if {[lsort [dict keys [dict get $times $corner]]] ne [lsort $pins]} {
            error "$clock reaches other registers at $corner than at [lindex $corners 0]"
        }
        dict set nearest $clock $corner [nearest [dict get $times $corner]]
    }
    set chosen [dict get $nearest $clock [lindex $corners 0]]
    set least [worst_residual $clock $chosen]
    foreach pin $pins {
        if {[set worst [worst_residual $clock $pin]] < $least} {
            set chosen $pin
            set least $worst
        }
    }
    dict set reference $clock $chosen
    dict set shift $clock [shifts $clock $chosen]
}

# The note that stands in the SDC in place of sign-off's procedures, for one clock
proc note {clock} {
    set pin [dict get $::reference $clock]
    set lines [list "# $clock reference $pin"]
    foreach corner $::corners {
        lappend lines "# $clock nearest the mean $corner [dict get $::nearest $clock $corner]"
    }
    if {[llength [lsort -unique [dict values [dict get $::nearest $clock]]]] == 1} {
        lappend lines "# Sign-off took this register at every corner."
        return $lines
    }
    lassign [set shifts [dict get $::shift $clock]] early late
    set left [lmap corner $::corners {
        format "%s %s ps" $corner [join [lmap residual [residuals $clock $pin $corner $shifts] {
            format %+.*f $::decimals $residual }] /]
    }]
    lappend lines "# Sign-off took the register nearest the mean at each corner, which one SDC cannot follow. The budgets" \
        [format "# below count from this reference with its early arrival moved by %+.*f ps and its late arrival by %+.*f ps," \
            $::decimals $early $::decimals $late] \
        "# so input delays are larger and output delays smaller by that. It then lies this far from sign-off's" \
        "# registers, early/late: [join $left {, }]."
    return $lines
}

# The constraints are run in a safe interpreter in which object queries return their own text and every
# other command is written out with its arguments, so that variables and at_mean_arrival's results become literal.
set marker_open \x01
set marker_close \x02
proc marked {text} { return $::marker_open$text$::marker_close }
proc word_text {word} {
    set inside [string range $word 1 end-1]
    if {[string index $word 0] eq $::marker_open && [string index $word end] eq $::marker_close
        && [string first $::marker_open $inside] < 0 && [string first $::marker_close $inside] < 0} {
        return $inside
    }
    if {[string first $::marker_open $word] >= 0 || [string first $::marker_close $word] >= 0} {
        error "an object query is mixed with other text: [string map [list $::marker_open \[ $::marker_close \]] $word]"
    }
    return [list $word]
}
proc query {name args} {
    marked "\[[join [concat [list $name] [lmap word $args { word_text $word }]] { }]\]"
}

# A budget that counts from a clock's reference is moved by the clock's shift: an input delay grows by it and
# an output delay shrinks by it, -max by the late arrival's shift and -min by the early arrival's.
set budget_pins {}
set decimals [expr {max(0, int(ceil(-log10($step) - 1e-9)))}]
proc number {value places} {
    set text [format %.*f [expr {max($::decimals, $places)}] $value]
    if {[string first . $text] >= 0} {
        set text [string trimright [string trimright $text 0] .]
    }
    return [expr {$text eq "-0" ? "0" : $text}]
}
proc moved {words} {
    set command [lindex $words 0]
    set at [lsearch -exact $words -reference_pin]
    if {$command ni {set_input_delay set_output_delay} || $at < 0
        || ![dict exists $::budget_pins [lindex $words $at+1]]} {
        return $words
    }
    lassign [dict get $::shift [dict get $::budget_pins [lindex $words $at+1]]] early late
    if {"-clock_fall" in $words} {
        error "$command counts from the falling edge, whose arrival was not measured"
    }
    if {"-max" in $words && "-min" ni $words} {
        set amount $late
    } elseif {"-min" in $words && "-max" ni $words} {
        set amount $early
    } elseif {$early == $late} {
        set amount $late
    } else {
        error "$command sets -max and -min together, which move by different amounts here"
    }
    if {$amount == 0} {
        return $words
    }
    for {set index 1} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-clock -reference_pin}} {
            incr index
        } elseif {[string is double -strict $word] || ![string match -* $word]} {
            break
        }
    }
    if {![string is double -strict $word]} {
        error "$command has no delay value that the hand-off can move"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    lreplace $words $index $index [number [expr {$word + $sign * $amount}] [string length [lindex [split $word .] 1]]]
}

set written {}
# A long command is broken between an option with its value and the next.
proc emit {args} {
    set words [lmap word [moved $args] { word_text $word }]
    set phrases {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        set next [lindex $words $index+1]
        if {[regexp {^-[a-z]} $word] && $next ne "" && ![regexp {^-[a-z]} $next] && $index > 0} {
            lappend phrases "$word $next"
            incr index
        } else {
            lappend phrases $word
        }
    }
    set line ""
    set length 0
    foreach phrase $phrases {
        if {$length > 0 && $length + [string length $phrase] > 108} {
            append line " \\\n   "
            set length 3
        }
        if {$length > 0} {
            append line " "
            incr length
        }
        append line $phrase
        incr length [string length $phrase]
    }
    lappend ::written $line
    return ""
}
set procedures_sourced 0
proc sourced {path} {
    if {[file tail $path] ne "sdc.tcl" || [file tail [file dirname $path]] ne "signoff"} {
        error "the constraints source $path, which the hand-off cannot follow"
    }
    set ::procedures_sourced 1
    return ""
}
set propagated 0
set noted {}
proc at_mean_arrival {clock} {
    if {!$::procedures_sourced} {
        error "at_mean_arrival is used before sign-off's procedures are sourced"
    }
    if {![dict exists $::reference $clock]} {
        error "no register arrival was measured for $clock"
    }
    if {!$::propagated} {
        lappend ::written "# The clock tree is built, and sign-off timed it propagated." "set_propagated_clock \[all_clocks\]"
        set ::propagated 1
    }
    if {![dict exists $::noted $clock]} {
        lappend ::written {*}[note $clock]
        dict set ::noted $clock 1
    }
    set pin [marked "\[get_pins [list [dict get $::reference $clock]]\]"]
    dict set ::budget_pins $pin $clock
    list -clock $clock -reference_pin $pin
}

set sandbox [interp create -safe]
foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
              all_clocks all_registers} {
    interp alias $sandbox $name {} query $name
}
interp alias $sandbox source {} sourced
interp alias $sandbox at_mean_arrival {} at_mean_arrival
interp alias $sandbox mean_clock_arrival {} error "mean_clock_arrival cannot be written out as a constant"
interp alias $sandbox unknown {} emit

set file [open $constraints]
set lines {}
set command ""
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
        lappend lines [string trimright $line]
        continue
    }
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set written {}
    if {[catch { $sandbox eval $command } message]} {
        error "$constraints:$number: $message"
    }
    lappend lines {*}$written
    set command ""
}
close $file
if {[string trim $command] ne ""} {
    error "$constraints ends inside a command"
}
foreach clock [dict keys $reference] {
    if {![dict exists $noted $clock]} {
        error "$constraints places no budget on $clock"
    }
}

# Blank lines collapse where a block of variables was dropped.
set text "# [file rootname [file tail $constraints]] hand-off constraints: written by make handoff (flow/handoff/sdc.tcl)\
    from $constraints, the layout $layout and its sign-off parasitics $parasitics\n"
set blank 1
foreach line $lines {
    if {$line eq ""} {
        if {!$blank} {
            append text \n
        }
        set blank 1
        continue
    }
    append text $line \n
    set blank 0
}
set output [open $out.new w]
puts -nonewline $output $text
close $output
file rename -force $out.new $out
dict for {clock pin} $reference {
    puts "$out: $clock counts from $pin, moved by\
        [join [lmap value [dict get $shift $clock] { format %+.*f $decimals $value }] /] ps early/late"
}
