# nrt_shard, 4K derivative, functional mode (times in ps, loads in fF)

# clk_core
create_clock -name clk_core -period 943 [get_ports clk_core]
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

# Test mode is static in functional operation: it only holds the memory enables low.
set_case_analysis 0 [get_ports scan_mode]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the shard's registers. The
# figures below are the time spent outside the shard. They were derived from flat
# timing of all four instances (R0, MX, R180, MY) in the derivative's floorplan,
# each group from its worst instance (make budgets-4k); only the home answer and
# the command outputs differ from the 1.06 GHz block's.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Ring links
# Every ring output leaves a station register at the inner corner and crosses a
# channel (8.64 um, X) or the spine (51.84 um, Y) to the neighbour's input
# register next to its pins. Of the 915 ps left after uncertainty each shard
# keeps 349 ps for its register and pin wire, and 217 ps covers the crossing.
set ring_inputs [get_ports {x_req_a_in_* y_req_a_in_* y_req_b_in_* x_ans_a_in_* y_ans_a_in_* x_ans_b_in_*}]
set ring_outputs [get_ports {x_req_a_out_* y_req_a_out_* y_req_b_out_* x_ans_a_out_* y_ans_a_out_* x_ans_b_out_*}]
set_input_delay {*}$outside -max 566 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 566 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Home request
# Launched by the top's stage-0 port register in the edge strip, through the
# route decode and along the spine, up to 200 um from the strip to the pins.
set home_inputs [get_ports {home_req_valid home_req_route* home_req_index*}]
set_input_delay {*}$outside -max 613 $home_inputs
set_input_delay {*}$outside -min 0 $home_inputs

# Home answer
# Goes from the source alignment register to the top's stage-8 merge, the copy's
# parity and the interface memory address near the die centre. The shard keeps
# 179 ps, its register and the wire to the pin (156 ps measured).
set home_outputs [get_ports {home_ans_valid home_ans_copy* home_ans_vote_error}]
set_output_delay {*}$outside -max 736 $home_outputs
set_output_delay {*}$outside -min 0 $home_outputs

# Command bus
# Command registers and the result registers lie in the management logic of the
# spine, up to 150 um from the pins. The result passes the top's read select
# before its register, so the shard keeps 270 ps of its outputs (206 ps measured).
set command_inputs [get_ports {cmd_valid cmd_op* cmd_index* cmd_copy cmd_entry* cmd_inject_parity cmd_inject_vote}]
set command_outputs [get_ports {cmd_done cmd_row* clear_done}]
set_input_delay {*}$outside -max 472 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max 645 $command_outputs
set_output_delay {*}$outside -min 0 $command_outputs

# Reset and test
# The top's reset synchronizer and test controls sit near the die centre. Reset
# and scan enable fan out to every register, so most of the period stays inside.
set control_inputs [get_ports {rst_core_n scan_en}]
set_input_delay {*}$outside -max 283 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# scan chain ends
# A scan input comes from the top's north pins, whose functional budget is already half the
# period, and crosses up to 300 um of the top to the shard's inner corner. The shard keeps a
# quarter of the period from its pin to the first flop of the chain.
set_input_delay {*}$outside -max 707 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 472 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
