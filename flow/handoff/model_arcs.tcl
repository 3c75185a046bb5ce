# The block's Liberty model timed as the chip will time it: one instance in a wrapper, the clocks at its
# pins, the output load and cell derates of the constraints, no uncertainty. Gives, for each port, setup
# and hold at an input and the late and early clock to output at an output, all from the clock pin.

foreach name {NRT_LIB NRT_WRAPPER NRT_SDC NRT_ARCS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

read_liberty $::env(NRT_LIB)
read_verilog $::env(NRT_WRAPPER)
link_design nrt_block
read_sdc $::env(NRT_SDC)
set_propagated_clock [all_clocks]

set stream [open $::env(NRT_ARCS) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set inputs [get_ports -quiet -filter "direction == input" "pipe* mgmt_*"]
    set outputs [get_ports -quiet -filter "direction == output" "pipe* mgmt_*"]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
        set late [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
        set early [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
        if {$late eq "" || [get_name [get_property $late endpoint_clock]] ne $name} {
            continue
        }
        set setup [format %.2f [expr {$period - [get_property $late slack]}]]
        set hold [expr {$early eq "" ? "-" : [format %.2f [expr {-[get_property $early slack]}]]}]
        puts $stream [join [list input $name [get_full_name $port] $setup $hold] \t]
    }
    foreach port $outputs {
        set late [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0]
        set early [lindex [find_timing_paths -to $port -path_delay min -group_path_count 1] 0]
        if {$late eq "" || [get_name [get_property $late startpoint_clock]] ne $name} {
            continue
        }
        set slowest [format %.2f [get_property $late arrival]]
        set fastest [expr {$early eq "" ? "-" : [format %.2f [get_property $early arrival]]}]
        puts $stream [join [list output $name [get_full_name $port] $slowest $fastest] \t]
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}
close $stream
puts "MODEL ARCS written"
