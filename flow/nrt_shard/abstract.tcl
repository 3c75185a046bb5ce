# Shard abstract for the top, from the routed database: a Liberty view of one
# corner and the LEF
#
# Each corner gets a session of its own, because with several corners loaded
# every view would take the slow clock-to-output. The constraints have no
# driving cell, which the model would otherwise count into every arc.

set kit $::env(NRT_KIT)
set corner $::env(NRT_CORNER)
set out $::env(NRT_OUT)
set suffix [dict get {slow SS typical TT fast FF} $corner]

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(NRT_MACRO_LEFS) {
    read_lef $lef
}
foreach vt {LVT SLVT} {
    foreach library [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                         OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                         SEQ_${vt}_${suffix}_nldm_220123.lib] {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_$library
    }
}
foreach lib $::env(NRT_MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(NRT_DB)

# The port delays count from the built tree, whose insertion delay the model
# carries to the top.
set ::clock_tree_built 1
read_sdc $::env(NRT_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl

# A placed database has no wires to extract: its views take the placement estimate.
if {[info exists ::env(NRT_PLACED)]} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/nrt_shard_$corner.spef
    read_spef $out/nrt_shard_$corner.spef
}

write_timing_model -library_name nrt_shard_$corner $out/nrt_shard_$corner.lib

# Mean clock arrival at the registers, midway between early and late, for the top's tree. The view's
# max_clock_tree_path is the latest memory clock pin, some 160 ps later than the registers.
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    with_output_to_variable text { report_arrival -digits 6 [get_pins "[$inst getName]/CLK"] }
    if {[regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
}
if {[llength $arrivals] == 0} {
    error "no register clocked by clk_core"
}
set stream [open $out/nrt_shard_$corner.insertion w]
puts $stream [format "%.2f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
close $stream

# The LEF has no corner: the slow session writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/nrt_shard.lef
}
