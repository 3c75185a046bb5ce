# Setup repair of the placed top, ahead of detailed placement
estimate_parasitics -placement
repair_timing_helper -setup

# spare cells, where the build places them with the logic
if { [info exists ::env(TOP_SPARES)] && $::env(TOP_SPARES) } {
  source [file join [file dirname [info script]] spares.tcl]
}
