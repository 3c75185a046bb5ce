# The pipe pin orders of a layout (the hand-off's CSV) against the table that the floorplan places from
#
# tclsh checks/pin_order.tcl ORDERS.csv

source [file join [file dirname [info script]] .. flow nrt_top plan.tcl]
source [file join [file dirname [info script]] .. flow nrt_top pin_order.tcl]

lassign $argv path
if {[catch {open $path} stream]} {
    puts "FAIL  cannot read $path"
    exit 1
}
set lines [split [string trimright [read $stream] \n] \n]
close $stream

# pin {edge order x y layer}
set placed [dict create]
set header 0
foreach line $lines {
    if {[string match #* $line]} {
        continue
    }
    if {!$header} {
        if {$line ne "pin,edge,order,x_um,y_um,layer"} {
            puts "FAIL  unexpected header: $line"
            exit 1
        }
        set header 1
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 2]]
        || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
        puts "FAIL  unparsed line: $line"
        exit 1
    }
    lassign $fields name edge order x y layer
    if {[dict exists $placed $name]} {
        puts "FAIL  $name is listed twice"
        exit 1
    }
    dict set placed $name [list $edge $order $x $y $layer]
}

set faults {}
set planned {}
dict for {pipe side} $::plan::pipe_side {
    lassign $side edge half
    set position 1
    set previous ""
    foreach name [::plan::pipe_pins $pipe] {
        lappend planned $name
        if {![dict exists $placed $name]} {
            lappend faults "$name is missing"
            incr position
            continue
        }
        lassign [dict get $placed $name] placed_edge order x y layer
        if {$placed_edge ne $edge} {
            lappend faults "$name is on the $placed_edge edge, planned $edge"
        }
        if {$order != $position} {
            lappend faults "$name is number $order from the spine, planned $position"
        }
        # Moving outward from the spine goes up in the north half and down in the south half.
        if {$previous ne "" && (($half eq "north" && $y <= $previous) || ($half eq "south" && $y >= $previous))} {
            lappend faults "$name at y $y does not lie beyond the pin before it ($previous) on the way out"
        }
        set previous $y
        incr position
    }
}
foreach name [dict keys $placed] {
    if {$name ni $planned} {
        lappend faults "$name is not in the plan"
    }
}

# every pin of an edge on one line, the west edge left of the east edge
foreach edge {west east} {
    set columns {}
    dict for {name entry} $placed {
        if {[lindex $entry 0] eq $edge} {
            lappend columns [lindex $entry 2]
        }
    }
    set columns [lsort -unique $columns]
    if {[llength $columns] > 1} {
        lappend faults "the $edge pins stand at [llength $columns] different x: $columns"
    }
    dict set column $edge [lindex $columns 0]
}
if {[dict get $column west] ne "" && [dict get $column east] ne "" && [dict get $column west] >= [dict get $column east]} {
    lappend faults "the west pins do not lie left of the east pins"
}

foreach fault $faults {
    puts "FAIL  $fault"
}
if {[llength $faults]} {
    puts "PIN ORDER FAIL: [llength $faults] faults in $path"
    exit 1
}
puts "PIN ORDER PASS: [dict size $placed] pipe pins of $path on their planned edges, in the planned order"
