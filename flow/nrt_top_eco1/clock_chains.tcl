# Shard clock pins against the mean of the top's registers, on extracted wires, and the delay chains set
# again where a shard has drifted by more than half a chain buffer. This is the rule of release 1.0's
# ECO stage (flow/nrt_top/eco.tcl), which must hold again after the ECO adds registers to the tree.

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
    if { [string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
      set arrival [slow_arrival "[$inst getName]/CLK"]
      if { $arrival ne "" } {
        lappend times $arrival
      }
    }
  }
  expr { [tcl::mathop::+ {*}$times] / [llength $times] }
}

# The chain's buffers, from the shard's clock pin back towards the tree
proc delay_chain {shard} {
  set name [$shard getName]
  set chain {}
  set driver [[[$shard findITerm clk_core] getNet] getFirstOutput]
  while { $driver != "NULL" && [string match clkdelay_${name}_* [[$driver getInst] getName]] } {
    lappend chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if { [llength $chain] == 0 } {
    utl::error FLW 970 "$name has no delay chain on its clock pin"
  }
  return $chain
}

# {shard change step arrival} for each shard: change is the number of chain buffers to take out (or, if
# negative, to add) so that the shard's registers meet the mean
proc chain_changes {insertion} {
  set mean [register_mean]
  set changes {}
  foreach shard [[ord::get_db_block] getInsts] {
    if { [[$shard getMaster] getName] ne "nrt_shard" } {
      continue
    }
    set name [$shard getName]
    set arrival [slow_arrival $name/clk_core]
    set chain [delay_chain $shard]
    set step [expr { $arrival - [slow_arrival "[[lindex $chain 0] getName]/A"] }]
    set change [expr { round(($arrival + $insertion - $mean) / $step) }]
    utl::info FLW 971 [format "%s: registers at %.1f ps against a mean of %.1f ps, %+d delay buffers of %.1f ps" \
      $name [expr { $arrival + $insertion }] $mean [expr { -$change }] $step]
    lappend changes $shard $change
  }
  return $changes
}

# Late: buffers come out next to the pin. Early: buffers go in next to it, with the names of the
# release's ECO and a suffix of this one.
proc apply_chain_changes {changes suffix} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set created {}
  foreach {shard change} $changes {
    set name [$shard getName]
    set pin [$shard findITerm clk_core]
    set chain [delay_chain $shard]
    if { $change > 0 } {
      foreach buffer [lrange $chain 0 [expr { min($change, [llength $chain]) - 1 }]] {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        $pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $pin connect $input
        touch $input
      }
    } else {
      set location [[lindex $chain 0] getLocation]
      for {set count 0} {$count < -$change} {incr count} {
        set input [$pin getNet]
        set buffer [odb::dbInst_create $block $delay_master clkdelay_${name}_${suffix}$count]
        set output [odb::dbNet_create $block clkdelay_${name}_${suffix}${count}_net]
        $output setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $pin connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        lappend created $buffer
        touch $input
        touch $output
      }
    }
  }
  return $created
}
