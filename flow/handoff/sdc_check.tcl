# The hand-off netlist, parasitics and constraints of one level in a plain OpenSTA session: every path end
# with its slack, for comparison with sign-off's own list

foreach name {NRT_LIBS NRT_NETLIST NRT_DESIGN NRT_SPEF NRT_SDC NRT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach path [concat $::env(NRT_LIBS) $::env(NRT_NETLIST) $::env(NRT_SPEF) $::env(NRT_SDC)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

foreach lib $::env(NRT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NRT_NETLIST)
link_design $::env(NRT_DESIGN)

# Only SDC commands may stand in the file: no Tcl variable, procedure or sourced script.
proc sdc_commands {path} {
    set file [open $path]
    set command ""
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set first [lindex [regexp -inline {^\s*([^\s;]*)} $command] 1]
        if {$first ne "" && ![string match #* $first]
            && ![regexp {^(create_[a-z_]+|set_[a-z_]+|current_design|group_path)$} $first]} {
            puts "SDC FAIL $path:$number: $first is not an SDC command"
            exit 1
        }
        set command ""
    }
    close $file
}
sdc_commands $::env(NRT_SDC)

# A source line would bring in a script from outside the hand-off.
rename ::source ::tcl_source
proc ::source {args} {
    error "the constraints source [lindex $args end]"
}
sta::redirect_string_begin
set failed [catch { read_sdc $::env(NRT_SDC) } message]
set messages [sta::redirect_string_end]
rename ::source {}
rename ::tcl_source ::source
foreach line [split $messages \n] {
    if {[regexp -nocase {^(warning|error)} $line]} {
        puts "SDC FAIL $::env(NRT_SDC): $line"
        set failed 1
    }
}
if {$failed} {
    if {$message ne ""} {
        puts "SDC FAIL $::env(NRT_SDC): $message"
    }
    exit 1
}
puts "SDC read: $::env(NRT_SDC)"

# Parasitics after the constraints, so that the loads they set are timed with them
read_spef $::env(NRT_SPEF)

# One path a path group and end, as sign-off lists them
set out [open $::env(NRT_OUT).new w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
        puts $out [join [list $side [$end check_role] [format %.4f [expr {[$end slack] * 1e12}]] [get_full_name [$end pin]] \
            [get_full_name [get_property $end startpoint]]] \t]
    }
}
close $out
file rename -force $::env(NRT_OUT).new $::env(NRT_OUT)
