# Split of each cross-level path between the shard and the top, in flat timing at one corner and mode.
# For every shard pin of every instance, the worst setup path through it is cut at the pin: the part
# inside counts from the launching register's clock (outputs) or ends at the capturing register
# (inputs), and the part outside is the rest of the period after uncertainty and the slack. The
# shard's budgets are set from the worst instance of each group.

foreach name {SPLIT_LEFS SPLIT_LIBS SPLIT_TOP_NETLIST SPLIT_SHARD_NETLIST SPLIT_TOP_SPEF SPLIT_SHARD_SPEF SPLIT_SDC
              SPLIT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

foreach lef $::env(SPLIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(SPLIT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SPLIT_TOP_NETLIST)
read_verilog $::env(SPLIT_SHARD_NETLIST)
link_design -hier nrt_top
read_spef $::env(SPLIT_TOP_SPEF)
set shards {}
foreach module [[ord::get_db_block] getModInsts] {
  if {[[$module getMaster] getName] in [list nrt_shard nrt_shard_[$module getName]]} {
    lappend shards [$module getHierarchicalName]
  }
}
if {[llength $shards] != 4} {
  error "expected four shard instances, found [llength $shards]"
}
foreach shard $shards {
  read_spef -path $shard $::env(SPLIT_SHARD_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SPLIT_SDC)
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk_core] period]
set uncertainty 28.0

# Mean clock arrival at an instance's registers, the mid-point of early and late at each register. The
# timer's path objects stop answering after about a thousand in one session, so each instance is
# measured in a session of its own.
proc clock_arrival {pin side} {
  with_output_to_variable text { report_arrival [get_pins -quiet $pin] }
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  if {$side eq "mid"} {
    return [expr {($early + $late) / 2.0}]
  }
  set $side
}

proc mean_arrival {shard} {
  set times {}
  foreach pin [get_pins -quiet $shard/*/CLK] {
    set arrival [clock_arrival [get_full_name $pin] mid]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  if {![llength $times]} {
    error "no register clock arrival in $shard"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set stream [open $::env(SPLIT_OUT) w]
foreach shard $shards {
  if {[info exists ::env(SPLIT_INSTANCE)] && $shard ne $::env(SPLIT_INSTANCE)} {
    continue
  }
  set mean [mean_arrival $shard]
  foreach pin [get_pins $shard/*] {
    set port [regsub "^$shard/" [get_full_name $pin] ""]
    set direction [get_property $pin direction]
    if {$port eq "clk_core" || $direction ni {input output}} {
      continue
    }
    set net [get_nets -quiet $shard/$port]
    if {$net eq ""} {
      continue
    }
    set paths [find_timing_paths -through $net -path_delay max]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set cell [regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] ""]
    set launch ""
    foreach clock_pin {CLK clk} {
      if {[llength [get_pins -quiet $cell/$clock_pin]]} {
        set launch [clock_arrival $cell/$clock_pin late]
      }
    }
    set boundary ""
    foreach point $points {
      set inside [string match $shard/* [get_full_name [get_property $point pin]]]
      if {$direction eq "output" && $inside} {
        set boundary [get_property $point arrival]
      } elseif {$direction eq "input" && $inside && $boundary eq ""} {
        set boundary [get_property $point arrival]
      }
    }
    if {$boundary eq "" || ($direction eq "output" && $launch eq "")} {
      continue
    }
    if {$direction eq "output"} {
      set part_inside [expr {$boundary - $launch}]
      set part_outside [expr {$period - $uncertainty - $slack - $part_inside}]
      set reference $launch
    } else {
      set part_outside [expr {$boundary - $mean}]
      set part_inside [expr {$period - $uncertainty - $slack - $part_outside}]
      set reference $mean
    }
    puts $stream [join [list $shard $port $direction [format %.1f $slack] [format %.1f $part_inside] \
                          [format %.1f $part_outside] [format %.1f $reference]] \t]
  }
}
close $stream
puts "SPLIT written to $::env(SPLIT_OUT)"
