# Liberty model of the whole block at one corner, written from the flat design with each level's sign-off
# parasitics, never from the shard's own timing view

source [file join [file dirname [info script]] flat.tcl]

foreach name {NRT_SDC NRT_CORNER NRT_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

# The arcs count from the clock pin through the built tree. The constraints have no driving cell, which
# the model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(NRT_SDC)
set_propagated_clock [all_clocks]

# Each corner gets a session of its own, since with several corners loaded every view takes the slow
# clock-to-output. The model's setup and hold arcs take the constraints' derates, but its clock to output
# arcs do not, so the chip derates the block's instance as its own cells.
write_timing_model -library_name nrt_top_$::env(NRT_CORNER) $::env(NRT_LIB)
