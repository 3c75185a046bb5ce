# nrt_shard, scan shift mode (times in ps, loads in fF)

# clk_core at the 100 MHz shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Shift holds scan enable and test mode high for the whole mode: every scan flop
# takes its scan input, every clock gate is open and the memories are disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival, as in functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# scan chain ends at half the shift period
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports keep their functional shares of the period in shift, so
# that every path into and out of the shard stays timed.
set ring_inputs [get_ports {x_req_a_in_* y_req_a_in_* y_req_b_in_* x_ans_a_in_* y_ans_a_in_* x_ans_b_in_*}]
set ring_outputs [get_ports {x_req_a_out_* y_req_a_out_* y_req_b_out_* x_ans_a_out_* y_ans_a_out_* x_ans_b_out_*}]
set_input_delay {*}$outside -max 6000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 6000 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

set home_inputs [get_ports {home_req_valid home_req_route* home_req_index*}]
set home_outputs [get_ports {home_ans_valid home_ans_copy* home_ans_vote_error}]
set_input_delay {*}$outside -max 6500 $home_inputs
set_input_delay {*}$outside -min 0 $home_inputs
set_output_delay {*}$outside -max 5000 $home_outputs
set_output_delay {*}$outside -min 0 $home_outputs

set command_inputs [get_ports {cmd_valid cmd_op* cmd_index* cmd_copy cmd_entry* cmd_inject_parity cmd_inject_vote}]
set command_outputs [get_ports {cmd_done cmd_row* clear_done}]
set_input_delay {*}$outside -max 5000 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max 5000 $command_outputs
set_output_delay {*}$outside -min 0 $command_outputs

set_input_delay {*}$outside -max 3000 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]
