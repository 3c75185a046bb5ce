# nrt_top, 1.15 GHz speed grade, scan shift mode (ps, fF)

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_mgmt -period 10000 [get_ports clk_mgmt]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Shift holds scan_en high, which also opens every clock gate, and scan_mode hands both resets to the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The interface memories come with one typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set mgmt_edge [at_mean_arrival clk_mgmt]

# Every port is timed at half the tester's period, in the domain of the logic behind it. Chains 0 to 7
# shift in clk_core and chain 8 in clk_mgmt. In this mode the resets are plain inputs from the tester.
set core_inputs [get_ports {pipe*_req_valid pipe*_req_index[*] rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {pipe*_slot pipe*_rsp_valid pipe*_rsp_miss pipe*_rsp_header[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set mgmt_inputs [get_ports {mgmt_req mgmt_write mgmt_addr[*] mgmt_wdata[*] rst_mgmt_n scan_in[8]}]
set mgmt_outputs [get_ports {mgmt_ack mgmt_rdata[*] scan_out[8]}]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$mgmt_edge -max 5000 $mgmt_inputs
set_input_delay {*}$mgmt_edge -min 0 $mgmt_inputs
set_output_delay {*}$mgmt_edge -max 5000 $mgmt_outputs
set_output_delay {*}$mgmt_edge -min 0 $mgmt_outputs

# management bridge
# The request level enters clk_core and the acknowledge level clk_mgmt through two-flop synchronizers
# (nrt_sync). Each first stage is bounded to one core period, and hold does not apply between unrelated
# clocks. The sign-off crossing check verifies the synchronizer structure.
set_max_delay 870 -ignore_clock_latency -from [get_cells {u_bridge.request$*}] \
  -to [get_cells {u_bridge.u_request_sync.first$*}]
set_false_path -hold -from [get_cells {u_bridge.request$*}] -to [get_cells {u_bridge.u_request_sync.first$*}]
set_max_delay 870 -ignore_clock_latency -from [get_cells {u_bridge.acknowledge$*}] \
  -to [get_cells {u_bridge.u_acknowledge_sync.first$*}]
set_false_path -hold -from [get_cells {u_bridge.acknowledge$*}] \
  -to [get_cells {u_bridge.u_acknowledge_sync.first$*}]

# The captured access (write, address, data) changes only with a rising request level and is read by the
# core only once the synchronized level has been seen, at least one core period later. The read data hold
# register changes only before the acknowledge rises and is copied in clk_mgmt two clk_mgmt edges after
# the synchronized acknowledge. A bound of one core period on both keeps that order. The crossing check
# ('qualified') verifies the qualification, and test=cross_reset and test=mgmt_reset exercise every cycle.
set_max_delay 870 -ignore_clock_latency \
  -from [get_cells {u_bridge.access_write$* u_bridge.access_addr[*]$* u_bridge.access_wdata[*]$*}] \
  -to [get_clocks clk_core]
set_false_path -hold \
  -from [get_cells {u_bridge.access_write$* u_bridge.access_addr[*]$* u_bridge.access_wdata[*]$*}] \
  -to [get_clocks clk_core]
set_max_delay 870 -ignore_clock_latency -from [get_cells {u_bridge.read_hold[*]$*}] -to [get_clocks clk_mgmt]
set_false_path -hold -from [get_cells {u_bridge.read_hold[*]$*}] -to [get_clocks clk_mgmt]
