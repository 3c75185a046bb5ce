# Hand-off views of the whole block from the routed top: a Liberty timing model of one corner,
# that corner's parasitics, and (from the slow session) the LEF and the top's netlist
#
# Each corner gets a session of its own, since with several corners loaded every view takes the
# slow clock-to-output. The constraints have no driving cell, which the model would otherwise
# count into every arc.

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
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(NRT_SHARD_VIEWS)/nrt_shard_$corner.lib
read_db $::env(NRT_DB)

# The port delays count from the built tree, and the model carries the insertion delay.
set ::clock_tree_built 1
read_sdc $::env(NRT_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/nrt_top_$corner.spef
read_spef $out/nrt_top_$corner.spef

write_timing_model -library_name nrt_top_$corner $out/nrt_top_$corner.lib

# The LEF and the netlist have no corner: the slow session writes them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/nrt_top.lef
    write_verilog $out/nrt_top_only.v
}
