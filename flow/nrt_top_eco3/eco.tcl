# The bridge mend in metal only on a routed top's spares: release 1.2's top, or a grade's own.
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
write_spef $::env(RESULTS_DIR)/6_0_eco3_base.spef
read_spef $::env(RESULTS_DIR)/6_0_eco3_base.spef
puts "before the change:"
report_worst_slack -max
report_worst_slack -min

# the changed endpoints of the patch, before and after
proc report_changed {} {
  foreach move $::patch_reconnect {
    lassign $move inst_name pin
    set pattern [regsub -all {([][])} "$inst_name/$pin" {\\\1}]
    report_checks -through [get_pins $pattern] -path_delay min_max -format full
  }
}
report_changed

# Shard clock pins at the slow corner, which the new registers' loads on the tree must not move
proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 6 [get_pins $pin] }
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    utl::error FLW 979 "no clk_core arrival at $pin"
  }
  expr { ($early + $late) / 2.0 }
}
proc shard_arrivals {} {
  set arrivals {}
  foreach shard [[ord::get_db_block] getInsts] {
    if { [[$shard getMaster] getName] eq "nrt_shard" } {
      dict set arrivals [$shard getName] [slow_arrival "[$shard getName]/clk_core"]
    }
  }
  return $arrivals
}
set arrivals_before [shard_arrivals]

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

# A pin leaves its net for a net of the patch. A spare, and in a grade its own tie net, is dont_touch,
# which is lifted for the edit alone.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  touch $old
  if { $old != "NULL" } {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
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
  # A register whose nets reach only wide base nets, such as the reset's, goes beside the register block.
  set points [base_points $references]
  if { [llength $points] == 0 } {
    set points [list $registers]
  }
  set inst [take_spare SDFHx1_ASAP7_75t_L [mean_point $points]]
  set output [odb::dbNet_create $block "eco3_[regsub -all {[^A-Za-z0-9]} $name _]_qn"]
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

# The scan enable leaf with the register nearest to the new one
proc nearest_sink {net inst} {
  set best ""
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if { [$iterm isInputSignal] && $other != $inst && [string match SDFH* [[$other getMaster] getName]] } {
      set gap [distance [center $other] [center $inst]]
      if { $best eq "" || $gap < [lindex $best 1] } {
        set best [list $other $gap]
      }
    }
  }
  return $best
}
proc nearest_leaf {leaves inst} {
  set best ""
  foreach net $leaves {
    set sink [nearest_sink $net $inst]
    if { $sink ne "" && ($best eq "" || [lindex $sink 1] < $best_gap) } {
      set best $net
      set best_gap [lindex $sink 1]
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
  set enable [nearest_leaf $enable_leaves $inst]
  rewire [$inst findITerm SE] $enable
  utl::info FLW 969 "[$inst getName]: scan enable [$enable getName]"
}

# Scan and clock: each new register goes into a clk_core chain of the top, before the nearest link of a
# chain that has taken no new register yet, so that no chain grows by more than one flop, and takes the
# clock leaf of the register before it, which must be a leaf of the ungated tree. The scan path into it then keeps its whole clock path in common,
# and the one out of it is the link's old path with a register more. On the leaf nearest to it, a spare
# of the grade came 44 ps after the register before it, through another branch of the tree, and missed
# hold by 5 ps. A link is a scan input
# whose driver, back through hold buffers, is a register on the same ungated tree. Its chain is the scan
# output port that the link's register reaches, forward through later links and buffers, past the
# functional loads of each register.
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
  dict set link_from [$inst getName] [$driver getInst]
}

proc next_link {net} {
  set queue [list $net 0]
  while { [llength $queue] } {
    set queue [lassign $queue net depth]
    foreach term [$net getBTerms] {
      if { [string match scan_out* [$term getName]] } {
        return [list port [$term getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI" } {
        return [list flop $inst]
      }
      if { $depth < 16 && [regexp {^(BUF|INV)} $master_name] } {
        lappend queue [[$inst findITerm Y] getNet] [expr { $depth + 1 }]
      }
    }
  }
  return {}
}

proc chain_of {inst} {
  for {set step 0} {$step < 4000} {incr step} {
    set next [next_link [[$inst findITerm QN] getNet]]
    if { [llength $next] == 0 } {
      utl::error FLW 980 "the chain through [$inst getName] ends nowhere"
    }
    lassign $next kind item
    if { $kind eq "port" } {
      return $item
    }
    set inst $item
  }
  utl::error FLW 981 "the chain through [$inst getName] does not end"
}

set chains_taken {}
foreach flop $flops {
  set inst [lindex $flop 0]
  set ranked [lsort -real -index 1 [lmap si $links { list $si [distance [center [$si getInst]] [center $inst]] }]]
  set best ""
  foreach entry $ranked {
    set next [[lindex $entry 0] getInst]
    set before [dict get $link_from [$next getName]]
    if { ![dict exists $leaf_names [[[$before findITerm CLK] getNet] getName]] } {
      continue
    }
    set chain [chain_of $next]
    if { ![dict exists $chains_taken $chain] } {
      set best [lindex $entry 0]
      break
    }
  }
  if { $best eq "" } {
    utl::error FLW 982 "no chain is left for [$inst getName]"
  }
  dict set chains_taken $chain [$inst getName]
  set chain_in [$best getNet]
  rewire [$inst findITerm SI] $chain_in
  rewire $best [[$inst findITerm QN] getNet]
  set clock [[$before findITerm CLK] getNet]
  rewire [$inst findITerm CLK] $clock
  utl::info FLW 970 [format "scan: %s after %s and before %s/SI on the chain to %s, %.1f um away, clock %s" \
    [$inst getName] [$before getName] [$next getName] $chain [expr { [lindex $entry 1] / 1000.0 }] [$clock getName]]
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
# A clock leaf that the change touches keeps the upper layers of the tree: routed again on M2 to M4 alone,
# a leaf of the derivative with sinks 22 um from its driver rose from under 60 to 68.7 ps of slew at TT.
set clock_nets {}
set signal_nets {}
foreach net $touched_nets {
  if { [$net getSigType] eq "CLOCK" } {
    lappend clock_nets $net
  } else {
    lappend signal_nets $net
  }
}
utl::info FLW 985 "[llength $clock_nets] clock nets routed on $::env(NRT_ECO_CLOCK_LAYERS): [lmap net $clock_nets { $net getName }]"
set_net_routing -layers $::env(NRT_ECO_LAYERS) $signal_nets
if { [llength $clock_nets] } {
  set_net_routing -layers $::env(NRT_ECO_CLOCK_LAYERS) $clock_nets
}
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco3_drc.rpt -verbose 1
foreach {net wire} $held_wires {
  foreach held [$net getSWires] {
    odb::dbSWire_destroy $held
  }
  $net clearSpecial
  $wire attach $net
}
global_connect
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco3_routed.spef
read_spef $::env(RESULTS_DIR)/6_0_eco3_routed.spef

# The registers hang on leaves of the tree. A shard's clock pin that moved by a third of a delay step
# (about 5 ps) would need its chain set again, which adds cells, so the ECO stops there.
dict for {shard before} $arrivals_before {
  set after [slow_arrival "$shard/clk_core"]
  utl::info FLW 974 [format "%s/clk_core: %.2f ps before, %.2f ps after" $shard $before $after]
  if { abs($after - $before) > 5.0 } {
    utl::error FLW 977 "$shard's clock pin moved by more than 5 ps"
  }
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_changed
foreach flop $flops {
  report_checks -to [get_pins "[[lindex $flop 0] getName]/D"] -path_delay min_max -format full_clock_expanded
  report_checks -from [get_pins "[[lindex $flop 0] getName]/CLK"] -path_delay min_max -format full_clock_expanded
}
# every spare with its group and whether the ECO took it, for the run record and the picture
set stream [open $::env(RESULTS_DIR)/6_0_eco3_spares.csv w]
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
