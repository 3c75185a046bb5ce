# Offset of a shard's registers from the top's mean clock arrival, in ps at the slow corner
#
# By default each shard is clocked with the top's mean. With TOP_SHARD_CLOCK = paths, the offset
# comes from the shard's own paths across the boundary: an earlier clock gives the paths out of the
# shard (answers, command results) what it takes from the paths into it (requests, commands, ring
# links). The offset brings the worse side to 30 ps where the other side can give it, and no further
# than evening the two, since every ps of skew also moves the block's mean arrival, which the pipe
# ports' budgets count from in flat timing. Hold at the fast corner bounds it on both sides, with
# the chain's delay at the fast corner taken as 60% of the slow one, and it stays within 60 ps of the
# mean. It is set on the routed top, once repair has closed the paths of the top's own.

proc worst_slack_of {side scene args} {
  set paths [find_timing_paths {*}$args -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
  if { ![llength $paths] } {
    return ""
  }
  get_property [lindex $paths 0] slack
}

proc shard_clock_offset {name} {
  if { ![info exists ::env(TOP_SHARD_CLOCK)] || $::env(TOP_SHARD_CLOCK) ne "paths" } {
    return 0.0
  }
  set cell [get_cells $name]
  set out_setup [worst_slack_of max slow -from $cell]
  set in_setup [worst_slack_of max slow -to $cell]
  set out_hold [worst_slack_of min fast -from $cell]
  set in_hold [worst_slack_of min fast -to $cell]
  foreach figure {out_setup in_setup out_hold in_hold} {
    if { ![string is double -strict [set $figure]] } {
      utl::error FLW 967 "$name: no $figure path across the shard's boundary"
    }
  }
  set goal 30.0
  set offset 0.0
  if { $out_setup < $goal && $in_setup > $out_setup } {
    set offset [expr { -min($goal - $out_setup, ($in_setup - $out_setup) / 2.0) }]
  } elseif { $in_setup < $goal && $out_setup > $in_setup } {
    set offset [expr { min($goal - $in_setup, ($out_setup - $in_setup) / 2.0) }]
  }
  set hold_margin 10.0
  set fast_share 0.6
  set latest [expr { ($in_hold - $hold_margin) / $fast_share }]
  set earliest [expr { -($out_hold - $hold_margin) / $fast_share }]
  set offset [expr { min(max($offset, $earliest, -60.0), $latest, 60.0) }]
  utl::info FLW 968 [format "%s: setup out %.1f in %.1f, hold out %.1f in %.1f ps, registers %+.1f ps from the mean" \
    $name $out_setup $in_setup $out_hold $in_hold $offset]
  return $offset
}
