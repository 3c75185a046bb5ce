# Flat timing of the top with every shard instance and extracted parasitics, one corner and mode

foreach name {CHECK_LEFS CHECK_LIBS CHECK_TOP_NETLIST CHECK_SHARD_NETLIST CHECK_TOP_SPEF CHECK_SHARD_SPEF
              CHECK_SDC CHECK_LABEL} {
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
report_parasitic_annotation

# The port budgets count from the propagated tree.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set endpoints [llength [sta::endpoints]]
puts [format "SLACK %s setup %.1f hold %.1f endpoints %d" $::env(CHECK_LABEL) $setup $hold $endpoints]
