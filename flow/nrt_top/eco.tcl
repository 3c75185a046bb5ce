# ECO on the routed top: timing repair on extracted parasitics at both corners, then fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The constraints again, with the port delays following the tree
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers

# Shard clock pins on the routed tree
#
# The tree step balances each shard's clock pin on placement estimates (cts_repair.tcl). Routed and
# extracted, the top's registers came 38 ps earlier than estimated while the shards' delay chains,
# mostly cell delay, kept their time, so the shards' registers lay 15 to 32 ps behind the top's mean,
# which flat timing charges to the pipe port paths. Each chain gains or loses buffers here until its
# shard's registers meet the mean of the top's on the extracted wires.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 6 [get_pins $pin] }
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  expr { ($early + $late) / 2.0 }
}

proc register_mean {} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      set arrival [slow_arrival "[$inst getName]/CLK"]
      if { $arrival ne "" } {
        lappend times $arrival
      }
    }
  }
  expr { [tcl::mathop::+ {*}$times] / [llength $times] }
}

set stream [open $::env(TOP_SHARD_INSERTION)]
set insertion [string trim [read $stream]]
close $stream

set block [ord::get_db_block]
set delay_cell BUFx4f_ASAP7_75t_L
if { [info exists ::env(TOP_SHARD_DELAY_CELL)] } {
  set delay_cell $::env(TOP_SHARD_DELAY_CELL)
}
set delay_master [[ord::get_db] findMaster $delay_cell]
source [file join [file dirname [info script]] shard_clock.tcl]
extract_for_timing eco_clock_before
set mean [register_mean]
global_route -start_incremental
set touched {}
set shards {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "nrt_shard" } {
    lappend shards $inst
  }
}
foreach shard $shards {
  set name [$shard getName]
  set pin [$shard findITerm clk_core]
  set arrival [slow_arrival $name/clk_core]
  set target [expr { $mean - $insertion + [shard_clock_offset $name] }]

  # The chain's buffers, from the pin back towards the tree
  set chain {}
  set driver [[$pin getNet] getFirstOutput]
  while { $driver != "NULL" && [string match clkdelay_${name}_* [[$driver getInst] getName]] } {
    lappend chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if { [llength $chain] == 0 } {
    utl::error FLW 970 "$name has no delay chain on its clock pin"
  }
  set step [expr { $arrival - [slow_arrival "[[lindex $chain 0] getName]/A"] }]

  # A buffer in or out of the chain changes it by the delay of an inner buffer, which drives the next
  # buffer; the last one drives the shard's clock pin, and its delay is the larger.
  if { [info exists ::env(TOP_SHARD_CLOCK)] && $::env(TOP_SHARD_CLOCK) eq "paths" && [llength $chain] > 1 } {
    set step [expr { [slow_arrival "[[lindex $chain 0] getName]/A"] - [slow_arrival "[[lindex $chain 1] getName]/A"] }]
  }
  set change [expr { round(($arrival - $target) / $step) }]

  # Late: buffers come out next to the pin. Early: buffers go in next to it.
  if { $change > 0 } {
    foreach buffer [lrange $chain 0 [expr { min($change, [llength $chain]) - 1 }]] {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      $pin disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $pin connect $input
      dict set touched [$input getName] 1
    }
  } else {
    set location [[lindex $chain 0] getLocation]
    for {set count 0} {$count < -$change} {incr count} {
      set input [$pin getNet]
      set buffer [odb::dbInst_create $block $delay_master clkdelay_${name}_eco$count]
      set output [odb::dbNet_create $block clkdelay_${name}_eco${count}_net]
      $output setSigType CLOCK
      $pin disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $pin connect $output
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      dict set touched [$input getName] 1
      dict set touched [$output getName] 1
    }
  }
  utl::info FLW 971 [format "%s: registers at %.1f ps against a mean of %.1f ps, %+d delay buffers of %.1f ps" \
    $name [expr { $arrival + $insertion }] $mean [expr { -$change }] $step]
}
if { [dict size $touched] } {
  detailed_placement
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if { [dict size $touched] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_clock_drc.rpt -verbose 1
  global_connect
}
extract_for_timing eco_clock_after
set mean [register_mean]
foreach shard $shards {
  utl::info FLW 972 [format "%s: registers at %.1f ps against a mean of %.1f ps on the routed tree" \
    [$shard getName] [expr { [slow_arrival [$shard getName]/clk_core] + $insertion }] $mean]
}

# scan_mode is held by case analysis in both modes, so its inverter's net has no transition for the
# timer and repair never sees its slew, which sign-off measures all the same (0.38 ns against 0.32).
# Repair the limits once with the test controls released, then hold them again.
unset_case_analysis [get_ports scan_mode]
if { [info exists ::env(TOP_ECO_ROUTE_REPAIRS)] && $::env(TOP_ECO_ROUTE_REPAIRS) } {
  # A repair of many nets can leave some with their old wires, which no longer reach their pins, and
  # extraction then stops. Here every net whose pins the repair changed is routed again at once.
  proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    }
    return $pins
  }
  set before [net_pins]
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  detailed_placement
  set changed 0
  dict for {name pins} [net_pins] {
    if { [dict exists $before $name] && [dict get $before $name] eq $pins } {
      continue
    }
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_repair_drc.rpt -verbose 1
  global_connect
  utl::info FLW 977 "$changed nets changed by the limits' repair, routed again"
} else {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
set_case_analysis 0 [get_ports scan_mode]

# Each round extracts, repairs setup, hold and limits, and routes the changed nets again.
repair_routed_timing -rounds 3 -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
