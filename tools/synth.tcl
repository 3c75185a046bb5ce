# Synthesis of one level with gatesyn; the Makefile passes the level's inputs in the environment.
#   NRT_TOP NRT_RTL NRT_SDC NRT_OUT NRT_LIBS NRT_MACRO_LIBS NRT_LEFS NRT_BLACKBOXES NRT_DEFINES
#   NRT_DONT_USE NRT_EFFORT NRT_LEAK_PRICE NRT_THREADS

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting NRT_TOP]
set out [setting NRT_OUT]
file mkdir $out
set_thread_count [setting NRT_THREADS 8]

# libraries: the slow corner, LVT first so that it sets the units and gives the registers
foreach lib [concat [setting NRT_LIBS] [setting NRT_MACRO_LIBS]] {
    read_liberty $lib
}
set_dont_use [setting NRT_DONT_USE]
foreach lef [setting NRT_LEFS] {
    read_lef $lef
}

# Registers keep their names and are neither joined nor inverted, so that the
# sign-off checks pair them with the RTL. This must come before the outline is
# frozen, because it adds a few percent of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_layout_estimate -figures [list leak_price [setting NRT_LEAK_PRICE 0.04]]

# design
set blackboxes {}
foreach box [setting NRT_BLACKBOXES] {
    lappend blackboxes -blackbox $box
}
set defines {}
foreach define [setting NRT_DEFINES] {
    lappend defines -define $define
}
read_rtl -top $top {*}$blackboxes {*}$defines {*}[setting NRT_RTL]
read_sdc -read_dir /opt/signoff [setting NRT_SDC]

synthesize -effort [setting NRT_EFFORT high] -stages $out/stages

# results
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
