# Release 1.2 on release 1.1's routed top: the capture overrun bit in metal only, on release 1.1's spares.
# No cell is added, removed, moved or resized, and fill stays as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]

# The patch in spare kinds: gates, the new register's input and the pins to move
# (flow/nrt_top_eco2/spare_patch.py)
source $::env(NRT_PATCH)

proc center {inst} {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance {a b} {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc mean_point {points} {
  list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
    [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
}

# timing before the change, on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco2_base.spef
read_spef $::env(RESULTS_DIR)/6_0_eco2_base.spef
puts "before the change:"
report_worst_slack -max
report_worst_slack -min
proc report_read_back {} {
  foreach bit {0 1 7 30} {
    report_checks -to [get_pins "u_bridge.read_hold\\\[$bit\\\]\$_SDFF_PP0_/D"] -path_delay max -format full
  }
}
report_read_back

set start_cells [llength [$block getInsts]]
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Spare cells
#
# A spare is a dont_touch cell whose every input sits on a tie cell's net and whose outputs drive
# nothing. Its group is its tie cell, and a group's place is the mean of its cells.
set groups {}
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set tie ""
  set spare 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isInputSignal] } {
      set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
      if { $driver == "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]] } {
        set spare 0
      } elseif { $tie eq "" } {
        set tie [[$driver getInst] getName]
      } elseif { $tie ne [[$driver getInst] getName] } {
        set spare 0
      }
    } elseif { [$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] > 1 } {
      set spare 0
    }
  }
  if { $spare && $tie ne "" } {
    dict lappend groups $tie $inst
  }
}
if { [dict size $groups] == 0 } {
  utl::error FLW 960 "no spare cells found"
}

# Groups by their distance from the register block; the nearest groups_first are beside it.
set registers [mean_point [lmap inst [$block getInsts] {
  if { ![string match u_registers.* [$inst getName]] } { continue }
  center $inst
}]]
set group_order {}
foreach tie [dict keys $groups] {
  set place [mean_point [lmap inst [dict get $groups $tie] { center $inst }]]
  lappend group_order [list $tie [distance $place $registers]]
}
set group_order [lsort -real -index 1 $group_order]
set groups_first $::env(NRT_GROUPS_FIRST)
set tier {}
set rank 0
foreach entry $group_order {
  dict set tier [lindex $entry 0] [expr { $rank < $groups_first ? 0 : 1 }]
  utl::info FLW 961 "spare group of [lindex $entry 0]: [llength [dict get $groups [lindex $entry 0]]] cells,\
    [format %.1f [expr { [lindex $entry 1] / 1000.0 }]] um from the register block"
  incr rank
}

# A net of the patch: old:INST/PIN names a base net by its driver, flop:NAME the output of the new
# register, new:NAME a net of the ECO.
set touched {}
proc touch {net} {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

set flop_output {}
proc patch_net {reference} {
  set block [ord::get_db_block]
  set kind [lindex [split $reference :] 0]
  set name [string range $reference [expr { [string length $kind] + 1 }] end]
  if { $kind eq "new" } {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if { $kind eq "flop" } {
    return [dict get $::flop_output $name]
  }
  if { [string match port:* $name] } {
    set net [[$block findBTerm [string range $name 5 end]] getNet]
  } else {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      utl::error FLW 962 "the patch names $name, which the database does not have"
    }
    set net [[$inst findITerm [string range $name [expr { $slash + 1 }] end]] getNet]
  }
  if { $net == "NULL" } {
    utl::error FLW 963 "the patch names $name, which drives no net"
  }
  return $net
}

# Where a patch element wants to be: the mean of the base cells and pins on its nets
proc base_points {references} {
  set points {}
  foreach reference $references {
    if { ![string match old:* $reference] } {
      continue
    }
    set net [patch_net $reference]
    if { [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend points [center [$iterm getInst]]
    }
  }
  return $points
}

# Takes the free spare of a kind nearest to a point, from the groups beside the register block first
set used {}
proc take_spare {master point} {
  foreach wanted {0 1} {
    set best ""
    dict for {tie cells} $::groups {
      if { [dict get $::tier $tie] != $wanted } {
        continue
      }
      foreach inst $cells {
        if { [[$inst getMaster] getName] ne $master || [dict exists $::used [$inst getName]] } {
          continue
        }
        set gap [distance [center $inst] $point]
        if { $best eq "" || $gap < $best_gap } {
          set best $inst
          set best_gap $gap
        }
      }
    }
    if { $best ne "" } {
      dict set ::used [$best getName] $master
      return $best
    }
  }
  utl::error FLW 964 "no free spare $master is left: the change does not fit the spares, and the ECO stops here"
}

# A pin leaves its net for a net of the patch. A spare is dont_touch, which is lifted for the edit alone.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}

# The new register first, by the places of its input cone and of the cells that read it
set flops {}
foreach flop $patch_flops {
  lassign $flop name input
  set references [list $input]
  foreach gate $patch_gates {
    foreach {pin reference} [lindex $gate 2] {
      if { $reference eq "flop:$name" } {
        lappend references {*}[lmap {p r} [lindex $gate 2] { set r }]
      }
    }
  }
  set points [base_points $references]
  set inst [take_spare SDFHx1_ASAP7_75t_L [mean_point $points]]
  set output [odb::dbNet_create $block "eco2_[regsub -all {[^A-Za-z0-9]} $name _]_qn"]
  dict set flop_output $name $output
  rewire [$inst findITerm QN] $output
  lappend flops [list $inst $name $input]
  utl::info FLW 965 "register $name on spare [$inst getName]"
}

# Gates, each on the nearest free spare of its kind to the base cells on its nets and to the spares
# already taken for its neighbours in the patch
set gate_inst {}
set net_points {}
foreach {name inst} [concat {*}[lmap flop $flops { list [lindex $flop 1] [lindex $flop 0] }]] {
  dict lappend net_points "flop:$name" [center $inst]
}
set remaining $patch_gates
while { [llength $remaining] } {
  set next {}
  foreach gate $remaining {
    lassign $gate name master pins
    set points [base_points [lmap {p r} $pins { set r }]]
    foreach {pin reference} $pins {
      if { [dict exists $net_points $reference] } {
        lappend points {*}[dict get $net_points $reference]
      }
    }
    if { [llength $points] == 0 } {
      lappend next $gate
      continue
    }
    set inst [take_spare $master [mean_point $points]]
    dict set gate_inst $name $inst
    foreach {pin reference} $pins {
      dict lappend net_points $reference [center $inst]
    }
    utl::info FLW 966 "gate $name ($master) on spare [$inst getName]"
  }
  if { [llength $next] == [llength $remaining] } {
    utl::error FLW 967 "gates [lmap gate $next { lindex $gate 0 }] connect to nothing placed"
  }
  set remaining $next
}

# Connections. Base pins move last, after every net that they may name has been found.
foreach gate $patch_gates {
  lassign $gate name master pins
  set inst [dict get $gate_inst $name]
  foreach {pin reference} $pins {
    rewire [$inst findITerm $pin] [patch_net $reference]
  }
}
foreach flop $flops {
  lassign $flop inst name input
  rewire [$inst findITerm D] [patch_net $input]
}
set moves {}
foreach move $patch_reconnect {
  lassign $move inst_name pin reference
  lappend moves [[$block findInst $inst_name] findITerm $pin] [patch_net $reference]
}
foreach {iterm net} $moves {
  rewire $iterm $net
}

# A base gate that the patch leaves without a load becomes a spare: its inputs leave their nets for the
# tie net of the nearest spare group, so that they no longer load the patch's paths, and it is marked
# dont_touch.
set freed {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] } {
    continue
  }
  set inst [$driver getInst]
  if { [$inst isDoNotTouch] || [string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set tie ""
  foreach entry $group_order {
    set candidate [$block findInst [lindex $entry 0]]
    if { $tie eq "" || [distance [center $candidate] [center $inst]] < [distance [center $tie] [center $inst]] } {
      set tie $candidate
    }
  }
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie_net [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      rewire $iterm $tie_net
    }
  }
  $inst setDoNotTouch 1
  lappend freed [$inst getName]
  utl::info FLW 978 "[$inst getName] drives nothing now: its inputs move to [$tie getName], and it is a spare"
}

# Clock and scan enable of the new register
#
# The leaves of a tree are the nets below its root, through buffers, that reach register pins. The
# register joins the leaf whose driver is nearest.
proc tree_leaves {root pin_name} {
  set leaves {}
  set queue [list $root]
  set seen {}
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set reaches 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if { [string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq $pin_name } {
        set reaches 1
      } elseif { [regexp {^(BUF|INV)} $master_name] } {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend queue $output
        }
      }
    }
    if { $reaches && [$net getFirstOutput] != "NULL" } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf {leaves inst} {
  set best ""
  foreach net $leaves {
    set gap [distance [center [[$net getFirstOutput] getInst]] [center $inst]]
    if { $best eq "" || $gap < $best_gap } {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

set clock_leaves [tree_leaves [[$block findBTerm clk_core] getNet] CLK]
set enable_leaves [tree_leaves [[$block findBTerm scan_en] getNet] SE]
if { [llength $clock_leaves] == 0 || [llength $enable_leaves] == 0 } {
  utl::error FLW 968 "no leaf of the clk_core or scan_en tree found"
}
foreach flop $flops {
  set inst [lindex $flop 0]
  set clock [nearest_leaf $clock_leaves $inst]
  rewire [$inst findITerm CLK] $clock
  set enable [nearest_leaf $enable_leaves $inst]
  rewire [$inst findITerm SE] $enable
  utl::info FLW 969 "[$inst getName]: clock [$clock getName], scan enable [$enable getName]"
}

# Scan: the new register goes into the clk_core chain of the top at the link nearest to it. A link is
# a scan input whose driver, back through hold buffers, is a register on the same ungated tree.
set leaf_names {}
foreach leaf $clock_leaves {
  dict set leaf_names [$leaf getName] 1
}
set links {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [dict exists $used [$inst getName]] } {
    continue
  }
  set si [$inst findITerm SI]
  set net [$si getNet]
  if { $net == "NULL" || ![dict exists $leaf_names [[[$inst findITerm CLK] getNet] getName]] } {
    continue
  }
  set driver [$net getFirstOutput]
  while { $driver != "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if { $driver == "NULL" || [$driver getInst] == $inst || ![string match SDFH* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lappend links $si
}
foreach flop $flops {
  set inst [lindex $flop 0]
  set best ""
  foreach si $links {
    set gap [distance [center [$si getInst]] [center $inst]]
    if { $best eq "" || $gap < $best_gap } {
      set best $si
      set best_gap $gap
    }
  }
  set chain_in [$best getNet]
  rewire [$inst findITerm SI] $chain_in
  rewire $best [[$inst findITerm QN] getNet]
  utl::info FLW 970 "scan: [$inst getName] before [[$best getInst] getName]/SI"
}

# Nothing placed may have changed.
if { [llength [$block getInsts]] != $start_cells } {
  utl::error FLW 971 "the cell count changed"
}
foreach inst [$block getInsts] {
  if { [dict get $start_places [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    utl::error FLW 972 "[$inst getName] changed its master or place"
  }
}

# Routing of the touched nets alone, on the layers that the change needs
#
# The router moves other nets to make way, whatever their flags, so every other routed net is held as
# special wiring while the touched nets are routed: its shapes become special boxes, its own wire is
# detached and put back afterwards, exactly as it was.
set touched_nets [lmap name [dict keys $touched] { $block findNet $name }]
utl::info FLW 973 "[llength $touched_nets] nets touched: [dict keys $touched]"
foreach net $touched_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_wires {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  set held [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $held $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $held [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held_wires $net $wire
}
utl::info FLW 976 "[expr { [llength $held_wires] / 2 }] nets hold their wires as special wiring"
set_net_routing -layers $::env(NRT_ECO_LAYERS) $touched_nets
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco2_drc.rpt -verbose 1
foreach {net wire} $held_wires {
  foreach held [$net getSWires] {
    odb::dbSWire_destroy $held
  }
  $net clearSpecial
  $wire attach $net
}
global_connect
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco2_routed.spef
read_spef $::env(RESULTS_DIR)/6_0_eco2_routed.spef

# The register hangs on a leaf of the tree, so the shards' delay chains are checked against the mean
# as in release 1.1. Setting a chain again would add cells, which this change may not.
source [file join [file dirname [info script]] .. nrt_top_eco1 clock_chains.tcl]
set stream [open $::env(TOP_SHARD_INSERTION)]
set insertion [string trim [read $stream]]
close $stream
set changes [chain_changes $insertion]
if { [llength [lsearch -all -inline -not -exact [dict values $changes] 0]] } {
  utl::error FLW 974 "a shard has drifted by more than half a delay buffer, and its chain would need new cells"
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_read_back
foreach flop $flops {
  report_checks -to [get_pins "[[lindex $flop 0] getName]/D"] -path_delay min_max -format full_clock_expanded
  report_checks -from [get_pins "[[lindex $flop 0] getName]/CLK"] -path_delay min_max -format full_clock_expanded
}
# every spare with its group and whether the ECO took it, for the run record and the picture
set stream [open $::env(RESULTS_DIR)/6_0_eco2_spares.csv w]
puts $stream "instance,master,group,used"
foreach entry $group_order {
  set tie [lindex $entry 0]
  foreach inst [dict get $groups $tie] {
    set taken [expr { [dict exists $used [$inst getName]] ? "yes" : "no" }]
    puts $stream "[$inst getName],[[$inst getMaster] getName],$tie,$taken"
  }
}
close $stream

check_placement
utl::info FLW 975 "spares used: [dict size $used] ([lsort [dict keys $used]]); [llength $touched_nets] nets routed again"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
