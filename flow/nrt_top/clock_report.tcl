# Clock arrival at the top's registers, shards and memories, at the slow and the fast corner
#
# Offsets count from the mean arrival over the registers of each clock, which the port budgets use. A
# shard's registers see its pin's arrival plus the insertion delay that its view gives.

set kit $::env(NRT_KIT)
set report $::env(NRT_REPORT)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(NRT_MACRO_LEFS) {
  read_lef $lef
}
set corners {slow SS fast FF}
define_corners {*}[dict keys $corners]
dict for {corner suffix} $corners {
  foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                     OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                     SEQ_${vt}_${suffix}_nldm_220123.lib] {
      read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$group
    }
  }
  read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $::env(NRT_VIEWS)/nrt_shard_$corner.lib
}

if { [file extension $::env(NRT_DB)] eq ".def" } {
  read_def $::env(NRT_DB)
} else {
  read_db $::env(NRT_DB)
}
set ::clock_tree_built 1
read_sdc $::env(NRT_SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
if { [info exists ::env(NRT_ROUTED)] } {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# insertion delay of the shard's clock pin in a view: the first value of max_clock_tree_path
proc view_insertion {corner} {
  set text [read [set file [open $::env(NRT_VIEWS)/nrt_shard_$corner.lib]]]
  close $file
  if { ![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> value] } {
    return 0.0
  }
  return $value
}

# arrival of the rising edge at a pin, midway between early and late
proc arrival {pin clock corner} {
  set head "($clock ^) r "
  with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $pin] }
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  expr { ($early + $late) / 2.0 }
}

proc master_of {pin} {
  [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] getName
}

# registers on pipe and management port paths
set port_registers {}
set data_inputs [get_ports {pipe*_req_* mgmt_req mgmt_write mgmt_addr* mgmt_wdata*}]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if { [string match SDFH* [master_of $pin]] } {
    dict set port_registers "[get_full_name [$pin instance]]/CLK" 1
  }
}
foreach pin [get_fanin -to [get_ports {pipe* mgmt_ack mgmt_rdata*}] -startpoints_only -flat] {
  if { [sta::is_clock $pin] } {
    dict set port_registers [get_full_name $pin] 1
  }
}

set out [open $report w]
dict for {corner suffix} $corners {
  set insertion [view_insertion $corner]
  foreach clock {clk_core clk_mgmt} {
    set times {}
    set others {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
      if { ![sta::is_clock $pin] } {
        continue
      }
      set master [master_of $pin]
      set time [arrival [get_full_name $pin] $clock $corner]
      if { $time eq "" } {
        continue
      }
      if { [string match SDFH* $master] } {
        dict set times [get_full_name $pin] $time
      } elseif { $master eq "nrt_shard" } {
        lappend others [list [get_full_name $pin] $time [expr { $time + $insertion }]]
      } elseif { $master ne "" && ![string match ICG* $master] } {
        lappend others [list [get_full_name $pin] $time $time]
      }
    }
    set values [dict values $times]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set count 0
    set worst 0.0
    set worst_pin ""
    dict for {pin time} $times {
      if { [dict exists $port_registers $pin] } {
        incr count
        if { abs($time - $mean) > $worst } {
          set worst [expr { abs($time - $mean) }]
          set worst_pin $pin
        }
      }
    }
    puts $out [format "%-5s %-8s registers %4d  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps" $corner $clock \
      [llength $values] $mean $low $high [expr { $high - $low }]]
    if { $count } {
      puts $out [format "      port registers %d, farthest %.1f ps from the mean (%s)" $count $worst $worst_pin]
    }
    foreach entry $others {
      lassign $entry pin time inner
      puts $out [format "      %s at %.1f ps, its registers at %.1f ps (%+.1f from the mean)" $pin $time $inner \
        [expr { $inner - $mean }]]
    }
  }
}

# scan enable tree
set block [ord::get_db_block]
set levels 0
set buffers 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr { max($widest, $loads) }]
  }
  if { [llength $next] } {
    incr levels
  }
  set nets $next
}
puts $out "scan_en tree: $buffers buffers and inverters in $levels levels, at most $widest loads on a net"
close $out

set file [open $report]
puts [read $file]
close $file
