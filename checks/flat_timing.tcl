# Flat timing of the top with every shard instance and extracted parasitics, one corner and mode

foreach name {CHECK_LEFS CHECK_LIBS CHECK_TOP_NETLIST CHECK_SHARD_NETLIST CHECK_TOP_SPEF CHECK_SHARD_SPEF
              CHECK_SDC CHECK_LABEL CHECK_PATHS CHECK_PINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach path [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_TOP_NETLIST) $::env(CHECK_SHARD_NETLIST) \
                  $::env(CHECK_TOP_SPEF) $::env(CHECK_SHARD_SPEF) $::env(CHECK_SDC)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

# The shard comes in as its netlist, never as its timing view.
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_SHARD_NETLIST)
link_design -hier nrt_top

# parasitics, the shard's for each of its instances (the link names each copy's module after it)
read_spef $::env(CHECK_TOP_SPEF)
set shards {}
foreach module [[ord::get_db_block] getModInsts] {
    if {[[$module getMaster] getName] in [list nrt_shard nrt_shard_[$module getName]]} {
        lappend shards [$module getHierarchicalName]
    }
}
if {[llength $shards] == 0} {
    error "the top netlist has no shard instance"
}
foreach shard $shards {
    read_spef -path $shard $::env(CHECK_SHARD_SPEF)
}
puts "SHARDS [llength $shards]"

# A driver without parasitics counts against the check when its net has a load. A cell output that
# nothing reads (a full adder's unused carry) has no wire to extract, and is counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set loaded 0
set unloaded 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
        incr loaded
        puts "UNANNOTATED_LOADED $name"
    } else {
        incr unloaded
    }
}
puts "ANNOTATION loaded_unannotated $loaded unloaded_unannotated $unloaded"

# The port budgets count from the propagated tree.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1

# Every endpoint's worst path, with the shard pins that it passes, for the classes of the report.
# A shard pin shows on the path as the net of that name inside the instance.
set shard_nets {}
foreach shard $shards {
    foreach pin [get_pins $shard/*] {
        dict set shard_nets [get_full_name $pin] 1
    }
}
# The points of a long list of paths stop answering after the first thousand or so, so each endpoint's
# path is found again on its own.
set stream [open $::env(CHECK_PATHS) w]
foreach side {max min} {
    set endpoints {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        lappend endpoints [get_property $end endpoint]
    }
    foreach endpoint $endpoints {
        set end [lindex [find_timing_paths -path_delay $side -to $endpoint -group_path_count 1] 0]
        set crossed {}
        foreach point [get_property $end points] {
            if {[catch {get_property $point pin} pin]} {
                error "a point of the path to [get_full_name $endpoint] has no pin: $pin"
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set name [get_full_name $net]
                if {[dict exists $shard_nets $name] && [lindex $crossed end] ne $name} {
                    lappend crossed $name
                }
            }
        }
        puts $stream [join [list $side [format %.2f [get_property $end slack]] \
                                [get_full_name [get_property $end startpoint]] \
                                [get_full_name [get_property $end endpoint]] [join $crossed ,]] \t]
    }
}
close $stream

# The worst slack through each shard pin, taken at the cells inside the instance on the pin's net
set stream [open $::env(CHECK_PINS) w]
foreach name [lsort [dict keys $shard_nets]] {
    regexp {^([^/]+)/(.*)$} $name -> shard port
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        continue
    }
    set worst {max "" min ""}
    foreach pin [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"] {
        if {![string match $shard/* [get_full_name $pin]]} {
            continue
        }
        foreach side {max min} {
            set slack [get_property $pin slack_$side]
            if {[string is double -strict $slack] && ([dict get $worst $side] eq "" || $slack < [dict get $worst $side])} {
                dict set worst $side $slack
            }
        }
    }
    puts $stream [join [list $shard $port [dict get $worst max] [dict get $worst min]] \t]
}
close $stream

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set endpoints [llength [sta::endpoints]]
puts [format "SLACK %s setup %.1f hold %.1f endpoints %d" $::env(CHECK_LABEL) $setup $hold $endpoints]
