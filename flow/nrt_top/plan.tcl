# Floorplan of nrt_top: sizes shared by the floorplan, pin, placement and grid scripts (um)
namespace eval ::plan {}

# Every outline and offset below is a multiple of 8.64 um, the common multiple of the placement site
# (0.054 x 0.270) and of the track pitches of M4 to M7 (0.048 and 0.064), so that each orientation of the
# shard keeps its pins on the top's tracks.
set ::plan::grid 8.64

# The pipe port registers of each pipe sit in an edge strip beside their home shard. One strip column of
# 8.64 um holds the 145 port registers of a pipe (about 45 um2) in a tenth of its height beside a shard.
# The 1,024-entry derivative's shorter die takes two columns (TOP_STRIP).
set ::plan::strip 8.64
if { [info exists ::env(TOP_STRIP)] && $::env(TOP_STRIP) ne "" } {
  set ::plan::strip $::env(TOP_STRIP)
}

# Plain channel between the two shards of a pair, for the ring X links and the wires from the north and
# south pins. The specification allows 12 um at most.
set ::plan::channel 8.64

# The spine between the north and south pairs holds the interface memories (42.0 um tall) with 4.92 um
# to spare on each side, and the header buses that run from the centre to the strips.
set ::plan::spine 51.84

# Interface memories: two pairs at the centre, the two memories of a pair facing each other's pins
# across a channel wide enough for their 139 pins a side and the hold buffers on them.
set ::plan::memory_channel 12.96
set ::plan::memory_centre_gap 17.28

# Pipe pins: one pin every 9 M4 tracks, starting 2.16 um from the spine. The 1,024-entry derivative spreads
# each edge's 290 pins over the whole edge from the die's middle, 17 tracks apart (TOP_PIPE_PIN_SPREAD), so
# the first pins stand half a pitch from the middle, inside the spine's span.
set ::plan::pipe_pin_pitch 0.432
set ::plan::pipe_pin_start 2.16
if { [info exists ::env(TOP_PIPE_PIN_SPREAD)] && $::env(TOP_PIPE_PIN_SPREAD) ne "" } {
  set ::plan::pipe_pin_pitch $::env(TOP_PIPE_PIN_SPREAD)
  set ::plan::pipe_pin_start [expr { $::plan::pipe_pin_pitch / 2.0 - $::plan::spine / 2.0 }]
}

# shard outline, read from its abstract
proc ::plan::shard_size {} {
  set master [[ord::get_db] findMaster nrt_shard]
  if { $master == "NULL" } {
    error "the shard abstract (nrt_shard) is not loaded"
  }
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# die: strips and shards across, shards and spine from south to north
proc ::plan::die_size {} {
  lassign [::plan::shard_size] shard_width shard_height
  set width [expr { 2 * $::plan::strip + 2 * $shard_width + $::plan::channel }]
  set height [expr { 2 * $shard_height + $::plan::spine }]
  list $width $height
}

# lower edge of the spine
proc ::plan::spine_bottom {} {
  lindex [::plan::shard_size] 1
}

# nearest coordinate of a layer's routing tracks (axis x or y)
proc ::plan::on_track {layer_name axis value} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set coordinates [expr { $axis eq "x" ? [$grid getGridX] : [$grid getGridY] }]
  set target [ord::microns_to_dbu $value]
  set best [lindex $coordinates 0]
  foreach coordinate $coordinates {
    if { abs($coordinate - $target) < abs($best - $target) } {
      set best $coordinate
    }
  }
  ord::dbu_to_microns $best
}
