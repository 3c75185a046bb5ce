# The block loaded flat: the top's and the shard's netlists linked through the hierarchy, the top's
# parasitics, and the shard's read into each of its instances

foreach name {NRT_LEFS NRT_LIBS NRT_NETLISTS NRT_TOP_SPEF NRT_SHARD_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach path [concat $::env(NRT_LEFS) $::env(NRT_LIBS) $::env(NRT_NETLISTS) $::env(NRT_TOP_SPEF) $::env(NRT_SHARD_SPEF)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

foreach lef $::env(NRT_LEFS) {
    read_lef $lef
}
foreach lib $::env(NRT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NRT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier nrt_top

# The link names each copy's module after its instance.
read_spef $::env(NRT_TOP_SPEF)
set shards {}
foreach module [[ord::get_db_block] getModInsts] {
    if {[[$module getMaster] getName] in [list nrt_shard nrt_shard_[$module getName]]} {
        lappend shards [$module getHierarchicalName]
    }
}
if {[llength $shards] != 4} {
    error "expected four shard instances, found [llength $shards]"
}
foreach shard $shards {
    read_spef -path $shard $::env(NRT_SHARD_SPEF)
}
report_parasitic_annotation
