# Scan flops
#
# Synthesis maps every register to DFFHQN, whose scan twin SDFH has the same
# D, CLK and QN pins plus SE and SI. Each flop is swapped for its twin under
# the same instance name, so the registers still pair with the RTL's. SE joins
# scan_en. SI reads the flop's own output until the chains are stitched by
# location after global placement, which keeps the wiring local meanwhile.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name [$inst getName]
    set scan_master [$db findMaster [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]]
    if {$scan_master eq "NULL"} {
        utl::error FLW 8201 "no scan twin for [[$inst getMaster] getName]"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    set output [[$scan_inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_q"]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $output
}

puts "scan swap: [llength $flops] flops"
