# Lag of the bridge's request level behind the core reset pin, each taken where its synchronizer's first
# flop samples it against its own clk_core edge: the request from the clk_mgmt edge at the pins, through the
# clk_mgmt tree, the request register and the wire, the reset from the pin. The bridge mend holds
# core_reset_seen for three cycles, which keeps every write taken before the rise while the lag is under one
# clk_core period, and ends its window four periods less the lag after the rise, which must stay under the
# interface specification's 4 ns (specification, section Release 1.5). One session a corner, on the
# sign-off parasitics.

set corner $::env(NRT_CORNER)
foreach lib $::env(NRT_LIBS) {
  read_liberty $lib
}
read_db $::env(NRT_ODB)
read_spef $::env(NRT_SPEF)
read_sdc $::env(NRT_SDC)
set_propagated_clock [all_clocks]

set request {u_bridge.request$_SDFF_PP0_}
set request_first {u_bridge.u_request_sync.first$_DFF_P_}
set reset_first {u_core_reset.first$_DFF_P_}

proc clock_arrival {name edge} {
  set value [get_property [get_pins "$name/CLK"] arrival_${edge}_rise]
  if { $value eq "" } {
    error "no clock arrival at $name/CLK"
  }
  return $value
}

# data path delay of the one worst path a report gives, from its first line's time to the endpoint's
proc path_delay {arguments start_pattern} {
  with_output_to_variable text { report_checks -path_delay max -digits 3 {*}$arguments }
  if { ![regexp "(\[-0-9.\]+) \[\\^v\] $start_pattern" $text -> start] ||
       ![regexp {([-0-9.]+)\s+data arrival time} $text -> end] } {
    error "no path in the report:\n$text"
  }
  expr { $end - $start }
}

set request_data [path_delay [list -from [get_pins "$request/CLK"] -rise_to [get_pins "$request_first/D"]] \
  {[^\n]*/CLK}]
set reset_data [path_delay [list -rise_from [get_ports rst_core_n] -to [get_pins "$reset_first/D"]] \
  {input external delay}]

# Late request against early reset, and the other way round
set high [expr { [clock_arrival $request max] + $request_data - [clock_arrival $request_first min]
                 - ($reset_data - [clock_arrival $reset_first max]) }]
set low [expr { [clock_arrival $request min] + $request_data - [clock_arrival $request_first max]
                - ($reset_data - [clock_arrival $reset_first min]) }]
set period $::env(NRT_PERIOD_PS)
set window $::env(NRT_WINDOW_PS)
set window_end [expr { 4 * $period - $low }]
set verdict [expr { $high < $period && $window_end < $window ? "pass" : "FAIL" }]
puts [format "%s  %s: request lag %.1f to %.1f ps (request path %.1f ps after the clk_mgmt tree, reset path %.1f ps), under the period of %s ps; window ends %.1f ps after the rise, under %s ps" \
  $verdict $corner $low $high $request_data $reset_data $period $window_end $window]
