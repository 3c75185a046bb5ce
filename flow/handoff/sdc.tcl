# Hand-off constraints of one level and mode: the project's SDC with every budget reference written out

set constraints ""
set arrival_files {}
set layout ""
set parasitics ""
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
        --out { set out $value }
        default { error "unknown option $option" }
    }
}
if {$constraints eq "" || $out eq "" || $layout eq "" || $parasitics eq "" || [dict size $arrival_files] == 0} {
    error "usage: sdc.tcl --constraints SDC --arrival CORNER=TSV ... --layout TEXT --parasitics TEXT --out FILE"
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

# A budget moves with its reference's late arrival for setup and its early arrival for hold, so these
# offsets from the nearest register are what a port slack moves by against sign-off's, at each corner.
proc offsets {clock pin corner} {
    set times [dict get $::arrival $clock $corner]
    lmap now [dict get $times $pin] then [dict get $times [dict get $::nearest $clock $corner]] {
        expr {$now - $then}
    }
}
proc worst_offset {clock pin} {
    set worst 0.0
    foreach corner $::corners {
        foreach offset [offsets $clock $pin $corner] {
            set worst [expr {max($worst, abs($offset))}]
        }
    }
    return $worst
}

# An SDC serves every corner, so each clock gets the one register that stays closest to sign-off's choice
# at every corner, early and late. On a tie the first corner's choice is kept.
set nearest {}
set reference {}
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
    set least [worst_offset $clock $chosen]
    foreach pin $pins {
        if {[set worst [worst_offset $clock $pin]] < $least} {
            set chosen $pin
            set least $worst
        }
    }
    dict set reference $clock $chosen
}

# The note that stands in the SDC in place of sign-off's procedures, for one clock
proc note {clock} {
    set pin [dict get $::reference $clock]
    set offsets {}
    foreach corner $::corners {
        lappend offsets "$corner [join [lmap offset [offsets $clock $pin $corner] { format %+.2f $offset }] /] ps"
    }
    set lines [list "# $clock reference $pin"]
    foreach corner $::corners {
        lappend lines "# $clock nearest the mean $corner [dict get $::nearest $clock $corner]"
    }
    if {[llength [lsort -unique [dict values [dict get $::nearest $clock]]]] == 1} {
        lappend lines "# Sign-off took this register at every corner."
    } else {
        lappend lines "# Sign-off took the register nearest the mean at each corner. The reference stays closest to those:" \
            "# its early/late arrival lies [join $offsets {, }] from theirs."
    }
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
set written {}
# A long command is broken between an option with its value and the next.
proc emit {args} {
    set words [lmap word $args { word_text $word }]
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
    list -clock $clock -reference_pin [marked "\[get_pins [list [dict get $::reference $clock]]\]"]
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
    puts "$out: $clock counts from $pin"
}
