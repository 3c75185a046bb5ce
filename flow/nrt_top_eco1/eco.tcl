# Release 1.1 on release 1.0's routed top: the interface error capture as a functional ECO, and spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco1_

# The patch: new logic cells, new registers, pins to move and base cells left without a load
# (flow/nrt_top_eco1/patch.py, from the routed netlist and the patched RTL synthesized again)
source $::env(NRT_PATCH)

proc center {inst} {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance {a b} {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

# nets whose wires are routed again
set touched {}
proc touch {net} {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

# A net of the patch: old:INST/PIN and old:port:NAME name a base net by its driver, new:NAME a net of
# the ECO.
proc patch_net {reference} {
  set block [ord::get_db_block]
  set kind [string range $reference 0 3]
  set name [string range $reference 4 end]
  if { $kind eq "new:" } {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if { [string match port:* $name] } {
    set net [[$block findBTerm [string range $name 5 end]] getNet]
  } else {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      utl::error FLW 980 "the patch names $name, which the database does not have"
    }
    set net [[$inst findITerm [string range $name [expr { $slash + 1 }] end]] getNet]
  }
  if { $net == "NULL" } {
    utl::error FLW 981 "the patch names $name, which drives no net"
  }
  return $net
}

remove_fillers
set start_cells [llength [$block getInsts]]

# Base pins to move. The nets are found before any cell is removed.
set moves {}
foreach move $patch_reconnect {
  lassign $move inst_name pin reference
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lappend moves $iterm [patch_net $reference]
}

# new logic
set added {}
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $pins {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}

# New registers, as the scan flops that the flow swaps in for every register of the top. The name is
# the register's own, so that sign-off pairs it with the RTL. The database keeps the brackets of such a
# name escaped, as the netlist reader stored the others, so that they are not read as a bus bit.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach flop $patch_flops {
  lassign $flop name master input output
  set name [string map {[ \\[ ] \\]} $name]
  set scan_master [regsub {^DFFHQN} $master SDFH]
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  [$inst findITerm D] connect [patch_net $input]
  [$inst findITerm QN] connect [patch_net $output]
  touch [patch_net $input]
  touch [patch_net $output]
  lappend added $inst
  lappend new_flops $inst
}

foreach {iterm net} $moves {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Base cells of the old cones that now drive nothing
set removed {}
set dead {}
foreach name $patch_remove {
  dict set dead $name 1
}
foreach name $patch_remove {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { ![dict exists $dead [[$load getInst] getName]] } {
          utl::error FLW 982 "$name still drives [[$load getInst] getName] on [$net getName]"
        }
      }
      if { [llength [$net getBTerms]] } {
        utl::error FLW 982 "$name still drives a port on [$net getName]"
      }
    }
    touch $net
  }
}
foreach name $patch_remove {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm isOutputSignal] } {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  lappend removed $name
}
utl::info FLW 983 "patch: [llength $added] cells added ([llength $new_flops] registers), [llength $removed] removed"

# Placement of the new cells
#
# Each new cell starts at the mean of the cells it connects to, the new ones at their latest estimate,
# and legalization then moves only the new cells into free sites nearby.
proc neighbour_centers {inst placed} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst != $inst && [dict exists $placed [$other_inst getName]] } {
        lappend found [dict get $placed [$other_inst getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend found [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return $found
}

set placed {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set placed [$inst getName] [center $inst]
  }
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    set points [neighbour_centers $inst $placed]
    if { [llength $points] == 0 } {
      continue
    }
    set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
    set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
    dict set placed [$inst getName] [list $x $y]
  }
}
foreach inst $added {
  if { ![dict exists $placed [$inst getName]] } {
    utl::error FLW 984 "[$inst getName] connects to no placed cell"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# Spare cells
#
# A later change of a register or of header assembly can then be made in metal only. Each group holds
# the gates and scan flops of such a change, with every input on a tie cell of its own. Groups sit by
# the register block and header assembly on the spine, and one in each edge strip by the port
# registers. The flops' clock pins are tied too, so the tree's balance does not see them, and no
# chain passes through them.
set spare_group {
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L BUFx4_ASAP7_75t_L
}

proc cluster_center {pattern} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] && [$inst isPlaced] } {
      lappend points [center $inst]
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 985 "no placed cell matches $pattern"
  }
  list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
    [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
}

set sites {}
lappend sites registers_0 [cluster_center u_registers.*] {} registers_1 [cluster_center u_registers.*] {}
lappend sites header_0 [cluster_center u_header.*] {} header_1 [cluster_center u_header.*] {}
foreach region [$block getRegions] {
  if { [regexp {^pipe([0-9])_ports$} [$region getName] -> pipe] } {
    set box [lindex [$region getBoundaries] 0]
    lappend sites strip$pipe [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]] [lindex [$region getGroups] 0]
  }
}

set spares {}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
foreach {site location group} $sites {
  lassign $location x y
  set tie [odb::dbInst_create $block $tie_master ${prefix}spare_${site}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}spare_${site}_tie_net]
  [$tie findITerm L] connect $tie_net
  touch $tie_net
  set cells [list $tie]
  set index 0
  foreach master $spare_group {
    set spare [odb::dbInst_create $block [$db findMaster $master] ${prefix}spare_${site}_$index]
    foreach iterm [$spare getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    lappend cells $spare
    incr index
  }
  foreach cell $cells {
    $cell setLocation [expr { int($x) }] [expr { int($y) }]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    if { $group ne "" } {
      $group addInst $cell
    }
    lappend spares $cell
  }
}
utl::info FLW 986 "[llength $spares] spare cells in [expr { [llength $sites] / 3 }] groups"

# Legalization that moves only the given cells: every other placed cell is locked around it.
proc legalize_only {movable} {
  set free {}
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Routing of the touched nets alone, and extraction
proc route_touched {stem} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1
  global_connect
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  read_spef $::env(RESULTS_DIR)/$stem.spef
}

set is_added {}
foreach inst [concat $added $spares] {
  dict set is_added [$inst getName] 1
}
legalize_only [concat $added $spares]
foreach inst [concat $added $spares] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Clock and scan enable of the new registers
#
# The leaves of a tree are the nets below its root, through buffers, that reach register pins. Each new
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
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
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
set enable_leaves [tree_leaves $scan_enable SE]
if { [llength $clock_leaves] == 0 || [llength $enable_leaves] == 0 } {
  utl::error FLW 987 "no leaf of the clk_core or scan_en tree found"
}
foreach inst $new_flops {
  set clock [nearest_leaf $clock_leaves $inst]
  [$inst findITerm CLK] connect $clock
  touch $clock
  set enable [nearest_leaf $enable_leaves $inst]
  [$inst findITerm SE] connect $enable
  touch $enable
  utl::info FLW 988 "[$inst getName]: clock [$clock getName], scan enable [$enable getName]"
}

# Scan: the new registers go into one clk_core chain of the top, at the link nearest to them, in the
# order of a path that visits each once.
set remaining $new_flops
set order {}
set links {}
set leaf_names {}
foreach leaf $clock_leaves {
  dict set leaf_names [$leaf getName] 1
}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [dict exists $is_added [$inst getName]] } {
    continue
  }
  set si [$inst findITerm SI]
  set net [$si getNet]
  if { $net == "NULL" } {
    continue
  }
  # the link's driver, back through hold buffers, must be a register of the top on the same clock tree
  set driver [$net getFirstOutput]
  while { $driver != "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if { $driver == "NULL" || [$driver getInst] == $inst || ![string match SDFH* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { ![dict exists $leaf_names [[[$inst findITerm CLK] getNet] getName]] } {
    continue
  }
  lappend links $si
}
set start [cluster_center u_registers.capture*]
set best ""
foreach si $links {
  set gap [distance [center [$si getInst]] $start]
  if { $best eq "" || $gap < $best_gap } {
    set best $si
    set best_gap $gap
  }
}
set position [center [$best getInst]]
while { [llength $remaining] } {
  set next ""
  foreach inst $remaining {
    set gap [distance [center $inst] $position]
    if { $next eq "" || $gap < $next_gap } {
      set next $inst
      set next_gap $gap
    }
  }
  lappend order $next
  set remaining [lsearch -all -inline -not -exact $remaining $next]
  set position [center $next]
}
set chain_in [$best getNet]
touch $chain_in
$best disconnect
foreach inst $order {
  [$inst findITerm SI] connect $chain_in
  set chain_in [[$inst findITerm QN] getNet]
}
$best connect $chain_in
touch $chain_in
utl::info FLW 989 "scan: [llength $order] registers before [[$best getInst] getName]/SI"

# Routing of what changed
route_touched 6_0_eco1_routed
set rerouted [dict size $touched]

# The new registers hang on the tree's leaves, so the mean that the shards' delay chains aim at may
# move. A chain is set again only where its shard now lies more than half a buffer from the mean.
source [file join [file dirname [info script]] clock_chains.tcl]
set stream [open $::env(TOP_SHARD_INSERTION)]
set insertion [string trim [read $stream]]
close $stream
set changes [chain_changes $insertion]
if { [llength [lsearch -all -inline -not -exact [dict values $changes] 0]] } {
  set touched {}
  set buffers [apply_chain_changes $changes eco1_]
  if { [llength $buffers] } {
    legalize_only $buffers
  }
  route_touched 6_0_eco1_clock
  set rerouted [expr { $rerouted + [dict size $touched] }]
  chain_changes $insertion
} else {
  utl::info FLW 972 "every shard lies within half a delay buffer of the mean: the chains stay as they are"
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 990 "cells: [llength $added] added, [llength $removed] removed, [llength $spares] spare, $rerouted nets routed again"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
