# LEF abstract of the whole block from the routed top

read_db $::env(NRT_DB)
set block [ord::get_db_block]

# The chip's bumps land on the M9 straps, so each strap becomes a pin of its supply. The database's own
# supply pins are slivers at the die's edge.
set top_layer [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set term [$block findBTerm $name]
    set straps 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} {
                continue
            }
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
            incr straps
        }
    }
    if {$straps == 0} {
        error "$name has no strap on M9"
    }
    puts "$name: $straps straps on M9"
}

write_abstract_lef -bloat_occupied_layers $::env(NRT_LEF)
