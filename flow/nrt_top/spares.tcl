# Spare cells, placed with the logic after global placement
#
# The kinds and counts are release 1.1's: eight groups of four scan flops and twelve gates, every
# input on a tie cell. Two groups serve the register block, two header assembly
# and one each edge strip. A group's cells are spread over its block's region on a grid, so a later
# change finds a spare of each kind near any register of the block. The flops' clock pins are tied
# as well, so the tree does not see them and no chain passes through them.

set block [ord::get_db_block]
set db [ord::get_db]

set spare_kinds {
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L BUFx4_ASAP7_75t_L
}

# region of a block: the box of its placed cells, shrunk by a tenth on each side
proc block_region {pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] && [$inst isPlaced] } {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if { ![llength $xs] } {
    utl::error FLW 940 "no placed cell matches $pattern"
  }
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [tcl::mathfunc::max {*}$ys]
  set dx [expr { ($x2 - $x1) / 10 }]
  set dy [expr { ($y2 - $y1) / 10 }]
  list [expr { $x1 + $dx }] [expr { $y1 + $dy }] [expr { $x2 - $dx }] [expr { $y2 - $dy }]
}

# Grid points over a box for COUNT cells, rows and columns in proportion to its sides
proc grid_points {box count} {
  lassign $box x1 y1 x2 y2
  set width [expr { max($x2 - $x1, 1) }]
  set height [expr { max($y2 - $y1, 1) }]
  set columns [expr { max(1, int(round(sqrt($count * double($width) / $height)))) }]
  set rows [expr { int(ceil(double($count) / $columns)) }]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set column [expr { $index % $columns }]
    set row [expr { $index / $columns }]
    lappend points [list [expr { int($x1 + ($column + 0.5) * $width / $columns) }] \
                      [expr { int($y1 + ($row + 0.5) * $height / $rows) }]]
  }
  return $points
}

# sites: name, region box, number of groups, and the placement group (edge strips) or none
set sites {}
lappend sites registers [block_region u_registers.*] 2 {}
lappend sites header [block_region u_header.*] 2 {}
foreach region [$block getRegions] {
  if { [regexp {^pipe([0-9])_ports$} [$region getName] -> pipe] } {
    set box [lindex [$region getBoundaries] 0]
    set margin [ord::microns_to_dbu 1.0]
    lappend sites strip$pipe [list [expr { [$box xMin] + $margin }] [expr { [$box yMin] + $margin }] \
      [expr { [$box xMax] - $margin }] [expr { [$box yMax] - $margin }]] 1 [lindex [$region getGroups] 0]
  }
}

# A pipe whose port registers stand in bands (port_regions.tcl) spreads its strip's group over all of
# its bands, each spare in the band under it.
set bands {}
foreach region [$block getRegions] {
  if { [regexp {^pipe([0-9])_ports_[0-9]+$} [$region getName] -> pipe] } {
    dict lappend bands $pipe [list [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]]
  }
}
dict for {pipe entries} $bands {
  set xs {}
  set ys {}
  foreach entry $entries {
    set box [lindex $entry 0]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set margin [ord::microns_to_dbu 1.0]
  lappend sites strip$pipe [list [expr { [tcl::mathfunc::min {*}$xs] + $margin }] [expr { [tcl::mathfunc::min {*}$ys] + $margin }] \
    [expr { [tcl::mathfunc::max {*}$xs] - $margin }] [expr { [tcl::mathfunc::max {*}$ys] - $margin }]] 1 [list bands $entries]
}

# the placement group of a spare at a location: the site's own, or that of the band under it
proc group_at {group location} {
  if { [lindex $group 0] ne "bands" } {
    return $group
  }
  lassign $location x y
  foreach entry [lindex $group 1] {
    lassign $entry box band_group
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      return $band_group
    }
  }
  return [lindex [lindex [lindex $group 1] 0] 1]
}

# Each spare has a tie cell of its own beside it: a group spread over a region on one tie net had
# a slew of 0.37 ns at its far pins, over the limit of 0.32 ns.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set spares 0
foreach {site box groups group} $sites {
  # the groups' cells interleaved over the region
  set points [grid_points $box [expr { $groups * [llength $spare_kinds] }]]
  for {set index 0} {$index < $groups} {incr index} {
    set kind_index 0
    foreach master $spare_kinds {
      set name spare_${site}_${index}_$kind_index
      set spare [odb::dbInst_create $block [$db findMaster $master] $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_tie_net]
      [$tie findITerm L] connect $tie_net
      foreach iterm [$spare getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $tie_net
        }
      }
      set location [lindex $points [expr { $kind_index * $groups + $index }]]
      foreach cell [list $spare $tie] {
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        if { $group ne "" } {
          [group_at $group $location] addInst $cell
        }
      }
      $tie_net setDoNotTouch 1
      incr kind_index
      incr spares
    }
  }
}
utl::info FLW 941 "$spares spare cells in [expr { [llength $sites] / 4 }] regions"
