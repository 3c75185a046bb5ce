# Pin placement of nrt_top, in the orders of pin_order.tcl
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] pin_order.tcl]

set block [ord::get_db_block]
lassign [::plan::die_size] die_width die_height
set spine_bottom [::plan::spine_bottom]
set spine_top [expr { $spine_bottom + $::plan::spine }]

proc place_one {name layer x y} {
  if { [[ord::get_db_block] findBTerm $name] == "NULL" } {
    utl::error FLW 910 "no port $name"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# pipes: horizontal pins on M4, from the spine outward
dict for {pipe side} $::plan::pipe_side {
  lassign $side edge half
  set x [expr { $edge eq "west" ? 0.0 : $die_width }]
  set offset $::plan::pipe_pin_start
  foreach name [::plan::pipe_pins $pipe] {
    set y [expr { $half eq "north" ? $spine_top + $offset : $spine_bottom - $offset }]
    place_one $name M4 $x [::plan::on_track M4 y $y]
    set offset [expr { $offset + $::plan::pipe_pin_pitch }]
  }
}

# north channel: two layers, each group centred on the channel
set centre [expr { $die_width / 2.0 }]
foreach {layer pitch names} [list M5 0.144 [::plan::north_m5_pins] M7 0.128 [::plan::north_m7_pins]] {
  set x [expr { $centre - $pitch * ([llength $names] - 1) / 2.0 }]
  foreach name $names {
    place_one $name $layer [::plan::on_track $layer x $x] $die_height
    set x [expr { $x + $pitch }]
  }
}

# south centre: clock in the middle of the channel, reset beside it
place_one clk_core M5 [::plan::on_track M5 x $centre] 0.0
place_one rst_core_n M5 [::plan::on_track M5 x [expr { $centre - 1.44 }]] 0.0

# every signal port must have a place
foreach term [$block getBTerms] {
  if { [$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 911 "port [$term getName] has no place in the pin plan"
  }
}
