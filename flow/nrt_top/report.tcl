# Figures of a placed top at the slow corner: cells, area, utilization, Vt mix, slack by path class
set kit $::env(NRT_KIT)
set out $::env(NRT_REPORT)

# libraries, slow corner only
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(NRT_MACRO_LEFS) {
  read_lef $lef
}
foreach vt {LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach lib $::env(NRT_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(NRT_DB)
read_sdc $::env(NRT_SDC)
source $kit/setRC.tcl
estimate_parasitics -placement

# cells and area, without taps and fill
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set free_area [expr { $core_area - $macro_area }]

set report [open $out w]
puts $report [format "cells %d (SLVT %.1f%%)" $cells [expr { 100.0 * $slvt / $cells }]]
puts $report [format "cell area %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts $report [format "utilization of the area outside macros %.1f%%, overall %.1f%%" \
  [expr { 100.0 * $cell_area / $free_area }] [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# Slack by class: paths of the top alone, into the shards and out of them.
set shards [get_cells -filter "ref_name == nrt_shard" *]
set shard_pins [get_pins -of_objects $shards]
puts $report [format "setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

set shard_names [lmap cell $shards { get_full_name $cell }]
proc shard_pin {pin} {
  foreach name $::shard_names {
    if { [string first "$name/" [get_full_name $pin]] == 0 } {
      return 1
    }
  }
  return 0
}
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set class "top"
  if { [shard_pin [get_property $path startpoint]] } {
    set class "from shard"
  } elseif { [shard_pin [get_property $path endpoint]] } {
    set class "into shard"
  }
  set slack [get_property $path slack]
  if { ![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0] } {
    dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set report [open $out a]
dict for {class entry} $worst {
  lassign $entry slack start end
  puts $report [format "%-10s worst %.1f ps from %s to %s" $class $slack $start $end]
}
close $report

report_checks -path_delay max -group_path_count 300 -format end > $out.ends
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out.paths
report_checks -path_delay min -group_path_count 5 -format end >> $out.ends
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.ends
