# Scan chains of nrt_top, stitched by location after global placement
#
# Chains 0 to 7 shift in clk_core. Chain k enters shard k/2 at its scan_in[k%2], as the RTL wires it,
# leaves by that shard's scan_out[k%2] and runs through a share of the top's core flops near the shard
# to scan_out[k]. The shard's inputs so stay as in the RTL, which the equivalence checks compare. Chain 8
# holds the clk_mgmt flops alone, so no chain mixes clocks.

set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2.0 }]

# clock port behind a flop, through clock gates and repeaters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net != "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if { $input == "NULL" } {
      set input [$gate findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 950 "no clock port found behind [$inst getName]"
}

# the net that a port's own buffer drives, or the port's net without one
proc input_port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$gate getMaster] getName]] } {
      return [[$gate findITerm Y] getNet]
    }
  }
  return $net
}

proc centre_of {box} {
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

# Chain order: nearest neighbour first, starting at a point. Each unit is {x y instances}.
proc order_units {units x y} {
  set ordered {}
  while { [llength $units] } {
    set best 0
    set best_distance Inf
    set index 0
    foreach unit $units {
      set distance [expr { abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend ordered $unit
    lassign $unit x y
  }
  return $ordered
}

# Chain a list of flops from a net, and return the last flop's output net.
proc stitch {flops previous} {
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

# The RTL ties scan_out low: the chain's last net takes the tie's place at the port.
proc drive_output_port {name net} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set port_net [$term getNet]
  set driver [$port_net getFirstOutput]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port_net
    $term connect $net
  }
  if { $tie_net == "NULL" || $tie_net eq $net } {
    return
  }
  set terms [$tie_net getITerms]
  if { [llength $terms] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    set tie [[lindex $terms 0] getInst]
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
  }
  if { [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0 } {
    odb::dbNet_destroy $tie_net
  }
}

# Flops by clock. A synchronizer's first stage travels with its second stage, right ahead of it, so that
# it feeds nothing but that flop and never ends a chain.
set units [dict create clk_core {} clk_mgmt {}]
set firsts {}
set seconds {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^(.*)\.first\$} $name -> prefix] } {
    dict set firsts $prefix $inst
    continue
  }
  set clock [clock_source $inst]
  if { ![dict exists $units $clock] } {
    utl::error FLW 951 "$name is clocked by $clock, which has no chain"
  }
  lassign [centre_of [$inst getBBox]] x y
  dict lappend units $clock [list $x $y [list $inst]]
}
dict for {prefix first} $firsts {
  set found 0
  dict for {clock list} $units {
    set index 0
    foreach unit $list {
      set second [lindex $unit 2 0]
      if { [regexp "^[regsub -all {\W} $prefix {\\&}]\\.(second|q)\\$" [$second getName]] } {
        dict set units $clock [lreplace $list $index $index [list {*}[lrange $unit 0 1] [list $first $second]]]
        set found 1
        break
      }
      incr index
    }
    if { $found } {
      break
    }
  }
  if { !$found } {
    utl::error FLW 952 "synchronizer [$first getName] has no second stage"
  }
}

# Core flops by angle round the die centre, cut into four equal sectors from the east axis: north-east
# (shard 3), north-west (shard 0), south-west (shard 1) and south-east (shard 2). Each sector is cut in
# two by angle again, one half for each of its shard's chains.
set pi [expr { acos(-1) }]
set by_angle {}
foreach unit [dict get $units clk_core] {
  lassign $unit x y
  set angle [expr { atan2($y - $centre_y, $x - $centre_x) }]
  if { $angle < 0 } {
    set angle [expr { $angle + 2 * $pi }]
  }
  lappend by_angle [list $angle $unit]
}
set by_angle [lsort -real -index 0 $by_angle]
set total [llength $by_angle]
set shard_of_sector {3 0 1 2}
set shares [dict create]
for {set sector 0} {$sector < 4} {incr sector} {
  set shard [lindex $shard_of_sector $sector]
  set start [expr { $total * $sector / 4 }]
  set end [expr { $total * ($sector + 1) / 4 }]
  set middle [expr { ($start + $end) / 2 }]
  dict set shares [expr { 2 * $shard }] [lmap entry [lrange $by_angle $start $middle-1] { lindex $entry 1 }]
  dict set shares [expr { 2 * $shard + 1 }] [lmap entry [lrange $by_angle $middle $end-1] { lindex $entry 1 }]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

# chains 0 to 7: the shard's own chain, then top flops
for {set chain 0} {$chain < 8} {incr chain} {
  set shard [$block findInst u_shard[expr { $chain / 2 }]]
  set shard_out [$shard findITerm "scan_out\[[expr { $chain % 2 }]\]"]
  set shard_net [$shard_out getNet]
  if { $shard_net == "NULL" } {
    set shard_net [odb::dbNet_create $block scan_chain${chain}_shard_out]
    $shard_out connect $shard_net
  }

  lassign [centre_of [$shard_out getBBox]] x y
  set flops {}
  foreach unit [order_units [dict get $shares $chain] $x $y] {
    lappend flops {*}[lindex $unit 2]
  }
  drive_output_port "scan_out\[$chain\]" [stitch $flops $shard_net]

  utl::info FLW 953 "scan chain $chain: [$shard getName], then [llength $flops] top flops"
  puts $report "chain $chain clk_core shard [$shard getName] top_flops [llength $flops] [lmap inst $flops { $inst getName }]"
}

# chain 8: the management flops
lassign [centre_of [[$block findBTerm "scan_in\[8\]"] getBBox]] x y
set flops {}
foreach unit [order_units [dict get $units clk_mgmt] $x $y] {
  lappend flops {*}[lindex $unit 2]
}
drive_output_port "scan_out\[8\]" [stitch $flops [input_port_net "scan_in\[8\]"]]
utl::info FLW 953 "scan chain 8: [llength $flops] top flops"
puts $report "chain 8 clk_mgmt top_flops [llength $flops] [lmap inst $flops { $inst getName }]"
close $report
