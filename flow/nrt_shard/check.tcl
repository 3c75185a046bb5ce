# Figures and checks of a placed shard at the slow corner
#
# Fails on an unconstrained endpoint, a constraint that matches nothing, a
# memory outside the core, off its place or overlapping another, and a supply
# pin that is not on its net or a grid that does not hold together.

set kit $::env(NRT_KIT)
set report $::env(NRT_REPORT)
set failures {}

# libraries and database
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(NRT_MACRO_LEFS) {
    read_lef $lef
}
foreach vt {LVT SLVT} {
    foreach library [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                         OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                         SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_$library
    }
}
foreach lib $::env(NRT_MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(NRT_DB)

# DEF of the placement for the early sign-off run
if {[info exists ::env(NRT_DEF)]} {
    write_def $::env(NRT_DEF)
}

# Constraints: every object that a command names must exist.
set sdc_log [open $report.sdc.log w]
with_output_to_variable messages { read_sdc $::env(NRT_SDC) }
puts $sdc_log $messages
close $sdc_log
foreach line [split $messages "\n"] {
    if {[regexp -nocase {not found|matches nothing|no match} $line]} {
        lappend failures "constraint: $line"
    }
}

source $kit/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# unconstrained endpoints and other set-up faults
with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
foreach line [split $messages "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "setup: $line"
    }
}

# memories
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
foreach inst $memories {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "memory [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "memory [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "memory [$inst getName] has orientation [$inst getOrient]"
    }
    foreach other $memories {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "memory [$inst getName] overlaps [$other getName]"
        }
    }
}

# supplies: every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
        }
    }
}
# Before detailed placement the cells stand off the rows, so only the grid
# itself is judged then.
set grid_options {}
if {[info exists ::env(NRT_GLOBAL)]} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend failures "grid: $net: $message"
    }
}

# figures
set std_cells 0
set std_area 0.0
set taps 0
set tap_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
        incr std_cells
        set std_area [expr {$std_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set utilization [expr {100.0 * ($std_area + $tap_area + $macro_area) / $core_area}]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set figures [open $report.figures w]
foreach {name value} [list \
        core_um [format "%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
        placed_cells $std_cells \
        slvt_share_pct [format %.1f [expr {100.0 * $slvt / max($std_cells, 1)}]] \
        cell_area_um2 [format %.1f $std_area] \
        taps $taps \
        macro_area_um2 [format %.1f $macro_area] \
        utilization_pct [format %.1f $utilization] \
        wns_ss_ps [format %.1f $wns] \
        tns_ss_ps [format %.1f $tns]] {
    puts $figures "$name $value"
    puts "$name $value"
}
close $figures

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1 > $report.paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report.ends.rpt

# Netlist for the equivalence check, without the stitched scan outputs that
# the RTL ties low. The database is not written back.
if {[info exists ::env(NRT_EQ_VERILOG)]} {
    foreach index {0 1} {
        odb::dbBTerm_destroy [$block findBTerm "scan_out\[$index\]"]
    }
    write_verilog -remove_cells [list TAPCELL*] $::env(NRT_EQ_VERILOG)
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "checks passed"
