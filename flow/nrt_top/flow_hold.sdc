
# reset pins in the layout steps
# The shift mode times both resets as plain inputs, hold included, while the functional mode bounds only
# their delay. The layout steps take the shift mode's hold check in place of that bound, so that repair
# pads the short path from each pin to its synchronizer.
set_input_delay {*}$core_edge -min 0 [get_ports rst_core_n]
set_input_delay {*}$mgmt_edge -min 0 [get_ports rst_mgmt_n]
