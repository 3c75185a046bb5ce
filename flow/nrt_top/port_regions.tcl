# Pipe port registers into the edge strip beside their home shard
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] pin_order.tcl]

set block [ord::get_db_block]
lassign [::plan::die_size] die_width die_height
set spine_bottom [::plan::spine_bottom]
set spine_top [expr { $spine_bottom + $::plan::spine }]

# The macro placer fences off the strips and channels as gaps too narrow for cells. They are meant for
# the port registers and the ring repeaters, so its soft blockages go; the rows stop short of the macros.
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] && [$blockage getInstance] != "NULL" } {
    odb::dbBlockage_destroy $blockage
  }
}

proc is_register {inst} {
  regexp {^(S?DFF|SDFH|ASYNC_DFF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]
}

# Registers that a port reaches through buffers and inverters and at most one other gate, such as the
# AND of a synchronous reset, so that registers deeper in the logic stay free.
proc port_registers {term} {
  set found {}
  set output [expr { [$term getIoType] eq "OUTPUT" }]
  set queue [list [list [$term getNet] 1]]
  while { [llength $queue] } {
    lassign [lindex $queue 0] net gates
    set queue [lrange $queue 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { $output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register $inst] } {
        lappend found $inst
        continue
      }
      set left [expr { [is_repeater $inst] ? $gates : $gates - 1 }]
      if { $left < 0 } {
        continue
      }
      foreach other [$inst getITerms] {
        if { [$other getSigType] ni {POWER GROUND} && [$other getIoType] ne [$iterm getIoType] } {
          lappend queue [list [$other getNet] $left]
        }
      }
    }
  }
  return $found
}

# Whether a register's output reaches a shard pin within a few gates, as the accepted request does.
proc feeds_shard {register} {
  set nets {}
  foreach iterm [$register getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$inst getMaster] getName] eq "nrt_shard" } {
          return 1
        }
        if { [is_register $inst] || [[$inst getMaster] isBlock] } {
          continue
        }
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] } {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

dict for {pipe side} $::plan::pipe_side {
  lassign $side edge half
  set x1 [expr { $edge eq "west" ? 0.0 : $die_width - $::plan::strip }]
  set y1 [expr { $half eq "north" ? $spine_top : 0.0 }]
  set y2 [expr { $half eq "north" ? $die_height : $spine_bottom }]

  set region [odb::dbRegion_create $block pipe${pipe}_ports]
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu [expr { $x1 + $::plan::strip }]] [ord::microns_to_dbu $y2]
  set group [odb::dbGroup_create $region pipe${pipe}_ports]

  set registers {}
  # Input registers count when they start the path to the home shard. The drop flag, which only feeds
  # a counter at the centre, stays free to move towards it.
  foreach name [::plan::pipe_pins $pipe] {
    set term [$block findBTerm $name]
    foreach inst [port_registers $term] {
      if { [$term getIoType] eq "INPUT" && ![feeds_shard $inst] } {
        continue
      }
      dict set registers [$inst getName] $inst
    }
  }
  dict for {name inst} $registers {
    $group addInst $inst
  }
  utl::info FLW 930 "pipe $pipe: [dict size $registers] port registers in the strip region"
}
