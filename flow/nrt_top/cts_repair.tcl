# Memories on the register tree, then timing repair against the built tree

set block [ord::get_db_block]

# Clock nets of the register tree that reach the port through repeaters alone, in the port's polarity,
# with their drivers
proc is_repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc ungated_leaf_nets {port_name} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![is_repeater [$driver getInst]] } {
      continue
    }
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
        set drives_flops 1
        break
      }
    }
    if { !$drives_flops } {
      continue
    }
    set source $net
    set inversions 0
    while { $source != "NULL" && [llength [$source getBTerms]] == 0 } {
      set up [$source getFirstOutput]
      if { $up == "NULL" || ![is_repeater [$up getInst]] } {
        set source "NULL"
        break
      }
      if { [string match INV* [[[$up getInst] getMaster] getName]] } {
        incr inversions
      }
      set source [[[$up getInst] findITerm A] getNet]
    }
    if { $source != "NULL" && $inversions % 2 == 0 && [[lindex [$source getBTerms] 0] getName] eq $port_name } {
      lappend leaves [list $net [$driver getInst]]
    }
  }
  return $leaves
}

# Each memory gets a buffer of its own beside the leaf buffer that stands nearest to its clock pin,
# fed from that buffer's input, so it is clocked with the registers around it. A memory's clock pin
# hung straight on a leaf net took the leaf's slew to 200 ps.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaves [ungated_leaf_nets clk_core]
foreach entry $::memory_clock_pins {
  lassign $entry name original_net
  set memory [$block findInst $name]
  set pin [$memory findITerm clk]
  set box [$pin getBBox]
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf net buffer
    if { ![string match BUF* [[$buffer getMaster] getName]] } {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $distance < $best_distance } {
      set best $buffer
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 961 "no register clock net for $name"
  }
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  set clock_buffer [odb::dbInst_create $block $buffer_master clkmem_$label]
  set clock_net [odb::dbNet_create $block clkmem_${label}_net]
  $clock_net setSigType CLOCK
  [$clock_buffer findITerm A] connect [[$best findITerm A] getNet]
  [$clock_buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $clock_buffer setLocation {*}[$best getLocation]
  $clock_buffer setPlacementStatus PLACED
  utl::info FLW 962 [format "%s clocked beside %s, %.1f um away" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
global_connect
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
detailed_placement
global_connect

# Port buffers stay: a repair that bypassed four input buffers left the ports driving logic directly,
# which sign-off's electrical check fails.
foreach term [$block getBTerms] {
  set net [$term getNet]
  if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if { [string match BUF* [[$buffer getMaster] getName]] } {
    $buffer setDoNotTouch 1
  }
}

# Constraints again, now that the port delays can follow the tree
set ::clock_tree_built 1
source $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of the rising clk_core edge at a pin at the slow corner, midway between early and late, or
# nothing for a pin of another clock
proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 6 [get_pins $pin] }
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  expr { ($early + $late) / 2.0 }
}

# Shard insertion delay at the slow corner: the mean arrival at its registers, which its abstract
# writes beside the views. The view's max_clock_tree_path is its latest memory clock pin, and
# balancing to that put the shard's registers 147 ps ahead of the top's in flat timing.
set stream [open $::env(TOP_SHARD_INSERTION)]
set insertion [string trim [read $stream]]
close $stream
if { ![string is double -strict $insertion] || $insertion <= 0 } {
  utl::error FLW 964 "the shard's slow insertion delay is not a positive number: $insertion"
}

# The tree builder balances the shards by its own estimate, which put their registers 100 to 140 ps
# ahead of the top's at the slow corner, where the timer counts derates and the gated branches. Each
# shard's clock pin gets a chain of buffers until its registers meet the mean arrival of the top's.
set times {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set arrival [slow_arrival "[$inst getName]/CLK"]
    if { $arrival ne "" } {
      lappend times $arrival
    }
  }
}
set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
set delay_cell BUFx4f_ASAP7_75t_L
if { [info exists ::env(TOP_SHARD_DELAY_CELL)] } {
  set delay_cell $::env(TOP_SHARD_DELAY_CELL)
}
set delay_master [[ord::get_db] findMaster $delay_cell]
foreach shard [$block getInsts] {
  if { [[$shard getMaster] getName] ne "nrt_shard" } {
    continue
  }
  set name [$shard getName]
  set pin [$shard findITerm clk_core]
  set location [list [[$pin getBBox] xMin] [[$pin getBBox] yMin]]
  set target [expr { $mean - $insertion }]
  if { [slow_arrival $name/clk_core] eq "" } {
    utl::error FLW 963 "no clk_core arrival at $name/clk_core"
  }
  set count 0
  set before [slow_arrival $name/clk_core]
  while { [slow_arrival $name/clk_core] < $target && $count < 24 } {
    set before [slow_arrival $name/clk_core]
    set input [$pin getNet]
    set buffer [odb::dbInst_create $block $delay_master clkdelay_${name}_$count]
    set output [odb::dbNet_create $block clkdelay_${name}_${count}_net]
    $output setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
  }

  # The last buffer goes again if it passed the target by more than the one before fell short.
  if { $count > 0 && [slow_arrival $name/clk_core] - $target > $target - $before } {
    incr count -1
    set buffer [$block findInst clkdelay_${name}_$count]
    set input [[$buffer findITerm A] getNet]
    set output [$pin getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $pin connect $input
    estimate_parasitics -placement
  }
  utl::info FLW 965 [format "%s: %d delay buffers, clock pin at %.1f ps, registers at %.1f ps against a mean of %.1f ps" \
    $name $count [slow_arrival $name/clk_core] [expr { [slow_arrival $name/clk_core] + $insertion }] $mean]
}

# The tree builder counts the branches behind clock gates as balanced where the timer finds them up to
# 90 ps early at the slow corner, which put a third of the pipe port registers out of their 5% window.
# Each leaf net whose registers come more than 10 ps before the mean gets delay buffers in front of its
# driver, about 22 ps each at the slow corner.
set delay_step 22.0
set groups 0
set added 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set arrivals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
      set arrival [slow_arrival "[$inst getName]/CLK"]
      if { $arrival ne "" } {
        lappend arrivals $arrival
      }
    }
  }
  if { ![llength $arrivals] } {
    continue
  }
  set early [expr { $mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  if { $early < 10.0 } {
    continue
  }
  set leaf_buffer [$driver getInst]
  set input [$leaf_buffer findITerm A]
  set count [expr { round($early / $delay_step) }]
  for {set index 0} {$index < $count} {incr index} {
    set source [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master clkdelay_[$leaf_buffer getName]_$index]
    set output [odb::dbNet_create $block clkdelay_[$leaf_buffer getName]_${index}_net]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $input connect $output
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    incr added
  }
  incr groups
}
utl::info FLW 966 "early leaf nets: $groups, with $added delay buffers"

# A derivative may clock its pipe input registers later than the mean by TOP_PORT_INPUT_LATE ps, set from
# the port paths' setup and hold and kept inside sign-off's window for registers on port paths. Each leaf
# net whose registers all start at a pipe input gains delay buffers until they reach that arrival.
if { [info exists ::env(TOP_PORT_INPUT_LATE)] && $::env(TOP_PORT_INPUT_LATE) ne "" } {
  # registers whose data input a pipe request pin reaches through at most three cells
  set input_registers {}
  foreach term [$block getBTerms] {
    if { ![string match pipe*_req_* [$term getName]] } {
      continue
    }
    set nets [list [$term getNet]]
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          if { [string match SDFH* [[$inst getMaster] getName]] } {
            if { [[$iterm getMTerm] getName] eq "D" } {
              dict set input_registers [$inst getName] 1
            }
            continue
          }
          foreach other [$inst getITerms] {
            if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  set target [expr { $mean + $::env(TOP_PORT_INPUT_LATE) }]
  set leaves 0
  set added 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
        if { [dict exists $input_registers [$inst getName]] } {
          lappend sinks "[$inst getName]/CLK"
        } else {
          incr others
        }
      }
    }
    if { ![llength $sinks] || $others } {
      continue
    }
    set leaf_buffer [$driver getInst]
    set input [$leaf_buffer findITerm A]
    set count 0
    while { $count < 6 } {
      set arrivals [lmap sink $sinks { slow_arrival $sink }]
      set arrival [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      if { $arrival >= $target - 7.0 } {
        break
      }
      set source [$input getNet]
      set buffer [odb::dbInst_create $block $delay_master clkdelay_[$leaf_buffer getName]_late$count]
      set output [odb::dbNet_create $block clkdelay_[$leaf_buffer getName]_late${count}_net]
      $output setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $output
      $input connect $output
      $buffer setLocation {*}[$leaf_buffer getLocation]
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      incr count
      incr added
    }
    incr leaves
    utl::info FLW 975 [format "%s: %d pipe input registers at %.1f ps, %d delay buffers, against %.1f ps" \
      [$net getName] [llength $sinks] $arrival $count $target]
  }
  utl::info FLW 976 "pipe input leaf nets: $leaves, with $added delay buffers, for an arrival of $target ps"
}

# The tree builder's wire repair buffers long clock nets with small cells, and one BUFx3 behind a pipe's
# response gate drove 66 um of strip to a clock slew of 61 ps at the typical corner, over the limit of
# 60. Where TOP_CLOCK_BUFFER names a cell, every weaker such buffer on a clock net takes it.
proc drive_strength {master} {
  if { [regexp {^BUFx(\d+)} $master -> strength] } {
    return $strength
  }
  return 0
}
if { [info exists ::env(TOP_CLOCK_BUFFER)] } {
  set clock_buffer [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
  set least [drive_strength $::env(TOP_CLOCK_BUFFER)]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] || [drive_strength $master] >= $least || [string match clkbuf* $name] || \
         [string match clkdelay* $name] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    $inst swapMaster $clock_buffer
    incr swapped
  }
  utl::info FLW 969 "$swapped repair buffers on clock nets resized to $::env(TOP_CLOCK_BUFFER)"
}

detailed_placement
global_connect
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
