# Run-time copy of the shard abstract for the top, with the obstruction opened in front of each pin
#
# The abstract covers each layer that the shard uses with one obstruction over the whole outline, pins
# included, so the router finds no access point on any shard pin. The copy cuts a window into the
# obstruction of the pin's own layer around each signal pin at the outline's edge, 0.1 um wider and
# deeper than the pin. The pins of a row lie closer than that, so each row opens as one band. A window
# of one spacing left the end pin of each row shut in by the wide-metal spacing to the obstruction.
# Everything else stays covered.
#
# tclsh shard_lef.tcl IN.lef OUT.lef

lassign $argv source target
set margin 0.1

set file [open $source]
set lines [split [read $file] \n]
close $file

# signal pin shapes: layer {x1 y1 x2 y2}
set pin ""
set layer ""
set windows [dict create]
foreach line $lines {
  if { [regexp {^  PIN (\S+)} $line -> pin] } {
    continue
  }
  if { [regexp {^  (OBS|END \S+)} $line] } {
    set pin ""
  }
  regexp {^\s+LAYER (\S+) ;} $line -> layer
  if { $pin ne "" && $pin ni {VDD VSS} && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2] } {
    dict lappend windows $layer [list $x1 $y1 $x2 $y2]
  }
}

# An obstruction with windows at its south edge (vertical pins) or east edge (horizontal pins), as
# rectangles: the part beyond the deepest window, and the edge strip cut between the windows.
proc open_rect {x1 y1 x2 y2 pins margin} {
  set south {}
  set east {}
  foreach box $pins {
    lassign $box px1 py1 px2 py2
    if { $py1 <= $y1 + 0.1 && $py1 < 0.2 } {
      lappend south [list [expr { $px1 - $margin }] [expr { $px2 + $margin }] [expr { $py2 + $margin }]]
    } elseif { $px2 >= $x2 - 0.1 } {
      lappend east [list [expr { $py1 - $margin }] [expr { $py2 + $margin }] [expr { $px1 - $margin }]]
    }
  }
  set rects {}
  set bottom $y1
  set right $x2
  if { [llength $south] } {
    set bottom [tcl::mathfunc::max {*}[lmap window $south { lindex $window 2 }]]
    set from $x1
    foreach window [lsort -real -index 0 $south] {
      lassign $window left right_edge depth
      if { $left > $from } {
        lappend rects [list $from $y1 $left $bottom]
      }
      set from [expr { max($from, $right_edge) }]
    }
    if { $from < $x2 } {
      lappend rects [list $from $y1 $x2 $bottom]
    }
  }
  if { [llength $east] } {
    set right [tcl::mathfunc::min {*}[lmap window $east { lindex $window 2 }]]
    set from $bottom
    foreach window [lsort -real -index 0 $east] {
      lassign $window low high depth
      if { $high <= $bottom } {
        continue
      }
      if { $low > $from } {
        lappend rects [list $right $from $x2 $low]
      }
      set from [expr { max($from, $high) }]
    }
    if { $from < $y2 } {
      lappend rects [list $right $from $x2 $y2]
    }
  }
  lappend rects [list $x1 $bottom $right $y2]
  return $rects
}

set output {}
set in_obs 0
set layer ""
foreach line $lines {
  if { [regexp {^  OBS} $line] } {
    set in_obs 1
  } elseif { [regexp {^  END} $line] } {
    set in_obs 0
  }
  regexp {^\s+LAYER (\S+) ;} $line -> layer
  if { $in_obs && [dict exists $windows $layer] && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2] } {
    foreach rect [open_rect $x1 $y1 $x2 $y2 [dict get $windows $layer] $margin] {
      lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
    }
    continue
  }
  lappend output $line
}

set file [open $target w]
puts -nonewline $file [join $output \n]
close $file
