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

# A derivative whose pins spread over the whole edge places each pipe's registers in bands of the strip that
# follow their pins (TOP_PORT_BAND_PINS pins a band), so that no register stands far from its pin. A region
# keeps every other cell out, so the bands take the outer half of the strip and leave the inner half to the
# inverters and port buffers between the registers and their pins.
set band_pins 0
if { [info exists ::env(TOP_PORT_BAND_PINS)] && $::env(TOP_PORT_BAND_PINS) ne "" } {
  set band_pins $::env(TOP_PORT_BAND_PINS)
}

proc pin_y {term} {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

dict for {pipe side} $::plan::pipe_side {
  lassign $side edge half
  set x1 [expr { $edge eq "west" ? 0.0 : $die_width - $::plan::strip }]
  set y1 [expr { $half eq "north" ? $spine_top : 0.0 }]
  set y2 [expr { $half eq "north" ? $die_height : $spine_bottom }]

  # Input registers count when they start the path to the home shard. The drop flag, which only feeds
  # a counter at the centre, stays free to move towards it.
  set registers {}
  set bands {}
  set band 0
  set count 0
  foreach name [::plan::pipe_pins $pipe] {
    set term [$block findBTerm $name]
    if { $band_pins > 0 } {
      set band [expr { $count / $band_pins }]
      dict lappend bands $band [pin_y $term]
    }
    incr count
    foreach inst [port_registers $term] {
      if { [$term getIoType] eq "INPUT" && ![feeds_shard $inst] } {
        continue
      }
      if { ![dict exists $registers [$inst getName]] } {
        dict set registers [$inst getName] [list $inst $band]
      }
    }
  }

  # One region for the pipe, or one a band. Bands take the strip beside the spine too, on their own side of
  # the die's middle, and meet on a row edge midway between their outer pins, since overlapping regions
  # leave the cells in the overlap outside their own.
  set regions {}
  if { $band_pins > 0 } {
    set middle [expr { $die_height / 2.0 }]
    set edges [list [expr { $half eq "north" ? $middle : 0.0 }] [expr { $half eq "north" ? $die_height : $middle }]]
    set spans [lsort -real -index 0 [lmap {band ys} $bands { list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $band }]]
    for {set index 0} {$index < [llength $spans]} {incr index} {
      lassign [lindex $spans $index] low high band
      if { $index == 0 } {
        set low [lindex $edges 0]
      } else {
        set low [expr { 0.27 * round(([lindex $spans $index-1 1] + $low) / 2.0 / 0.27) }]
      }
      if { $index == [llength $spans] - 1 } {
        set high [lindex $edges 1]
      } else {
        set high [expr { 0.27 * round(($high + [lindex $spans $index+1 0]) / 2.0 / 0.27) }]
      }
      dict set regions $band [list pipe${pipe}_ports_$band $low $high]
    }
  } else {
    dict set regions 0 [list pipe${pipe}_ports $y1 $y2]
  }
  set region_x1 $x1
  set region_x2 [expr { $x1 + $::plan::strip }]
  if { $band_pins > 0 } {
    set half_strip [expr { $::plan::strip / 2.0 }]
    if { $edge eq "west" } {
      set region_x2 [expr { $x1 + $half_strip }]
    } else {
      set region_x1 [expr { $x1 + $half_strip }]
    }
  }
  set groups {}
  dict for {band region} $regions {
    lassign $region name low high
    set db_region [odb::dbRegion_create $block $name]
    odb::dbBox_create $db_region [ord::microns_to_dbu $region_x1] [ord::microns_to_dbu $low] \
      [ord::microns_to_dbu $region_x2] [ord::microns_to_dbu $high]
    dict set groups $band [odb::dbGroup_create $db_region $name]
  }
  dict for {name entry} $registers {
    lassign $entry inst band
    [dict get $groups $band] addInst $inst
  }
  utl::info FLW 930 "pipe $pipe: [dict size $registers] port registers in [dict size $regions] strip regions"
}
