# Shard instances and interface memories of nrt_top
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
lassign [::plan::die_size] die_width die_height
lassign [::plan::shard_size] shard_width shard_height
set spine_bottom [::plan::spine_bottom]
set spine_top [expr { $spine_bottom + $::plan::spine }]
set centre [expr { $die_width / 2.0 }]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# rows that overlap a rectangle are cut back to its sides
proc cut_rows_under {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  lassign [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }] left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set row_y [$box yMin]
    set row_left [$box xMin]
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set sites [expr { ($left - $row_left) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_left $row_y $orientation HORIZONTAL $sites $site_width
    }
    set start [expr { $row_left + (($right - $row_left + $site_width - 1) / $site_width) * $site_width }]
    set sites [expr { ($row_right - $start) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $start $row_y $orientation HORIZONTAL $sites $site_width
    }
  }
}

# Shards, by the number in their instance name: every station corner faces the die centre.
set east_x [expr { $::plan::strip + $shard_width + $::plan::channel }]
set shard_places [dict create \
  0 [list $::plan::strip $spine_top R0] \
  1 [list $::plan::strip 0.0 MX] \
  2 [list $east_x 0.0 R180] \
  3 [list $east_x $spine_top MY]]
# The shard's pins sit on its own M4 and M5 tracks (offset 0.012, pitch 0.048 um). Mirrored, a pin
# lands half a track off the top's grid, so a copy flipped about an axis moves 0.024 um along it.
set half_track 0.024
foreach number {1 2} {
  dict set shard_places $number [lreplace [dict get $shard_places $number] 1 1 $half_track]
}
foreach number {2 3} {
  lassign [dict get $shard_places $number] x y orientation
  dict set shard_places $number [list [expr { $x + $half_track }] $y $orientation]
}
set shards [instances_of nrt_shard]
if { [llength $shards] != 4 } {
  utl::error FLW 920 "expected four nrt_shard instances, found [llength $shards]"
}
foreach inst $shards {
  set name [$inst getName]
  if { ![regexp {([0-9]+)} $name -> number] || ![dict exists $shard_places $number] } {
    utl::error FLW 921 "shard instance $name has no place in the floorplan"
  }
  place_fixed $inst {*}[dict get $shard_places $number]
  utl::info FLW 923 "$name [lindex [dict get $shard_places $number] 2]"
}

# Interface memories: two mirrored pairs at the centre of the spine. In each pair the west memory is
# mirrored so that both pin edges face the pair's channel. The lower edge sits on a multiple of 2.16 um,
# where rows and M4 tracks meet, so the macros' pins stay on track.
set memories [instances_of fakeram_256x64]
if { [llength $memories] != 4 } {
  utl::error FLW 922 "expected four fakeram_256x64 instances, found [llength $memories]"
}
set memory_master [[lindex $memories 0] getMaster]
set memory_width [ord::dbu_to_microns [$memory_master getWidth]]
set memory_height [ord::dbu_to_microns [$memory_master getHeight]]
set memory_y [expr { 2.16 * round(($spine_bottom + ($::plan::spine - $memory_height) / 2.0) / 2.16) }]
set pair_width [expr { 2 * $memory_width + $::plan::memory_channel }]
set west_pair [expr { $centre - $::plan::memory_centre_gap / 2.0 - $pair_width }]
set east_pair [expr { $centre + $::plan::memory_centre_gap / 2.0 }]
set memory_x {}
foreach pair_x [list $west_pair $east_pair] {
  lappend memory_x [list $pair_x MY] \
    [list [expr { $pair_x + $memory_width + $::plan::memory_channel }] R0]
}
foreach inst $memories place $memory_x {
  lassign $place x orientation
  set x [expr { 0.432 * round($x / 0.432) }]
  place_fixed $inst $x $memory_y $orientation
}

# The rows between the memories and the shards are too short for taps, so they are cut.
foreach pair_x [list $west_pair $east_pair] {
  set x1 [expr { $pair_x - 1.08 }]
  set x2 [expr { $pair_x + $pair_width + 1.08 }]
  cut_rows_under $x1 $spine_bottom $x2 $memory_y
  cut_rows_under $x1 [expr { $memory_y + $memory_height }] $x2 $spine_top
  create_blockage -region [list $x1 $spine_bottom $x2 $memory_y]
  create_blockage -region [list $x1 [expr { $memory_y + $memory_height }] $x2 $spine_top]
}

# Pins fill the ends of the north and south channels on M5, where no strap can reach a rail, so the
# rows there are cut back by four rows.
set pin_depth 1.08
cut_rows_under [expr { $::plan::strip + $shard_width }] [expr { $die_height - $pin_depth }] \
  [expr { $east_x }] $die_height
cut_rows_under [expr { $centre - 2.16 }] 0.0 [expr { $centre + 2.16 }] $pin_depth
