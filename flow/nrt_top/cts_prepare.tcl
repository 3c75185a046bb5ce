# Clock tree preparation of nrt_top

# Clock wires are estimated on M5, where the tree runs.
set_wire_rc -clock -layer M5

# The tree builder would put the interface memories on the shards' macro tree and clock them well
# ahead of the registers. Their clock pins are taken off here and hung on the register tree once it
# is built. The shards stay on the tree, which balances them by the insertion delay of their views.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  set pin [$inst findITerm clk]
  if { [$pin getNet] == "NULL" } {
    continue
  }
  lappend ::memory_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 960 "memory clock pins off the tree: [llength $::memory_clock_pins]"
