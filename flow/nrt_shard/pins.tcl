# Shard pins at the south-east (inner) corner
#
# Ring X sits on the east edge (M4), everything else on the south edge (M5),
# both running away from the corner. Each input is placed beside the output of
# the same bit, so a link between two copies (MX across the spine, MY across
# the channel) runs straight with a jog of one pin pitch. Pins lie on the
# shard's tracks; in a mirrored copy they land half a track pitch (0.024 um)
# off the top's tracks unless the top offsets that copy's origin by as much.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

# Pins start 1.2 um off the corner. East pins stand two tracks apart so that
# all of ring X fits below the memories; south pins have three.
set track_offset 0.012
set track_pitch 0.048
set east_pitch [expr {2 * $track_pitch}]
set south_pitch [expr {3 * $track_pitch}]
set corner_gap [expr {25 * $track_pitch}]

# Ports matching each pattern, buses in bit order
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            utl::error FLW 8101 "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Each output bit followed by the input bit of the same name
proc ring_pairs {lanes} {
    set names {}
    foreach lane $lanes {
        set outputs [ports_matching [list ${lane}_out_*]]
        foreach output $outputs {
            lappend names $output
            set input [string map [list ${lane}_out_ ${lane}_in_] $output]
            if {[[ord::get_db_block] findBTerm $input] ne "NULL"} {
                lappend names $input
            }
        }
    }
    return $names
}

# east edge, going north from the corner
set east_pins [ring_pairs {x_req_a x_ans_a x_ans_b}]
set y [expr {$die_bottom + $corner_gap + $track_offset}]
foreach name $east_pins {
    place_pin -pin_name $name -layer M4 -location [list $die_right $y] -force_to_die_boundary
    set y [expr {$y + $east_pitch}]
}

# south edge, going west from the corner
set south_pins [concat \
    [ports_matching {clk_core rst_core_n scan_en scan_mode scan_in* scan_out* clear_done}] \
    [ring_pairs {y_req_a y_req_b y_ans_a}] \
    [ports_matching {home_req_* home_ans_*}] \
    [ports_matching {cmd_valid cmd_op* cmd_index* cmd_copy cmd_inject_* cmd_entry* cmd_done cmd_row*}]]
set x [expr {$die_right - $corner_gap - $track_offset}]
set x [expr {floor(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
foreach name $south_pins {
    place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
    set x [expr {$x - $south_pitch}]
}

set placed [expr {[llength $east_pins] + [llength $south_pins]}]
set ports [llength [$block getBTerms]]
puts "placed $placed of $ports pins: [llength $east_pins] east, [llength $south_pins] south"
if {$placed != $ports} {
    utl::error FLW 8102 "[expr {$ports - $placed}] ports have no place"
}
