# Scan flops of nrt_top, swapped in before the memories and shards are placed

# Every register of the top is a DFFHQN. Its scan twin SDFH keeps D, CLK and QN and adds SE and SI, and
# takes the same instance name, so the registers still pair with the RTL. SI reads the flop's own output
# until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set scan_master [$db findMaster [regsub {^DFFHQN} $master_name SDFH]]
  if { $scan_master == "NULL" } {
    utl::error FLW 940 "no scan flop for $master_name"
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $status ne "NONE" } {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  set output [[$scan_inst findITerm QN] getNet]
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block ${name}_scan_q]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
}

utl::info FLW 941 "scan swap: [llength $flops] flops"
