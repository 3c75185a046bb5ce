# Repair round on the routed shard, with extracted wires
#
# The round mends what the extraction shows of setup, hold, slew and load,
# moves only new and resized cells, and routes again only the nets whose pins
# changed. It writes the database for the filler and final stages.

set kit $::env(NRT_KIT)
set out $::env(NRT_OUT)

# libraries, one set a corner
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(NRT_MACRO_LEFS) {
    read_lef $lef
}
set corners {slow SS fast FF}
define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
    foreach vt {LVT SLVT} {
        foreach library [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                             OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                             SEQ_${vt}_${suffix}_nldm_220123.lib] {
            read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$library
        }
    }
    foreach lib $::env(NRT_MACRO_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# routed design and the constraints after the tree
read_db $::env(NRT_DB)
set ::clock_tree_built 1
read_sdc $::env(NRT_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
source $::env(NRT_ROUTE_SETTINGS)
set_dont_use $::env(NRT_DONT_USE)

# Extracted wires go to the timer through a SPEF file, as in sign-off.
proc extract {name} {
    extract_parasitics -ext_model_file $::env(NRT_KIT)/rcx_patterns.rules
    write_spef $::env(NRT_OUT)/$name.spef
    read_spef $::env(NRT_OUT)/$name.spef
}

proc report_state {label} {
    puts "eco $label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
        hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Pins of every net, with the place and size of each cell
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                               [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

extract eco_before
report_state before
set before [net_pins]

# Cells that were placed, and keep their size, stay where they are: only new
# and resized cells are legalized.
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [[$inst getMaster] getName]
    }
}

proc set_status {placed status} {
    dict for {name master} $placed {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus $status
        }
    }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(NRT_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(NRT_HOLD_MARGIN)
set_status $placed LOCKED
detailed_placement
set_status $placed PLACED

# Nets whose pins changed lose their wires and are routed again.
set after [net_pins]
set rerouted 0
dict for {name terms} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
global_connect

write_db $out/5_2_route.odb
write_sdc $out/5_1_grt.sdc

extract eco_after
report_state after
