# Pin orders of nrt_top; the pin script places them and doc/pin_order.rst is written from the result

# Pipe N, from the spine outward: the request group first, because its path to the home shard is the
# tightest, then the response flags and the header from bit 0 up.
proc ::plan::pipe_pins {pipe} {
  set names [list pipe${pipe}_slot pipe${pipe}_req_valid]
  for {set bit 0} {$bit < 13} {incr bit} {
    lappend names "pipe${pipe}_req_index\[$bit\]"
  }
  lappend names pipe${pipe}_rsp_valid pipe${pipe}_rsp_miss
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend names "pipe${pipe}_rsp_header\[$bit\]"
  }
  return $names
}

# edge and side of the spine for each pipe
set ::plan::pipe_side {0 {west north} 1 {west south} 2 {east south} 3 {east north}}

# North channel, west to east: the management inputs and acknowledge on M5, the read data and the scan
# ports on M7.
proc ::plan::north_m5_pins {} {
  set names {clk_mgmt rst_mgmt_n mgmt_req mgmt_write mgmt_ack}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "mgmt_addr\[$bit\]"
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "mgmt_wdata\[$bit\]"
  }
  return $names
}

proc ::plan::north_m7_pins {} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "mgmt_rdata\[$bit\]"
  }
  lappend names scan_en scan_mode
  for {set chain 0} {$chain < 9} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

# South channel, west to east
proc ::plan::south_pins {} {
  list rst_core_n clk_core
}
