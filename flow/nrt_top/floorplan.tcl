# Die outline from the shard abstract, before the floorplan is initialized
source [file join [file dirname [info script]] plan.tcl]

lassign [::plan::die_size] die_width die_height
set aspect [expr { $die_width / $die_height }]
utl::info FLW 900 [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]

# The specification keeps the outline between 1.2:1 and 1.6:1, wider than tall.
if { $aspect < 1.2 || $aspect > 1.6 } {
  utl::error FLW 901 [format "die aspect %.3f is outside 1.2 to 1.6" $aspect]
}

# Core and die are one, because the shards reach the north and south edges.
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 0 $die_width $die_height]
