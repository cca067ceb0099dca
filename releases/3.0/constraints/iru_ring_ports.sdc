# Register ring ports, timed against ring_clk
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 18.0 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 18.0 [get_ports ring_out]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0.0 [get_ports ring_out]

# Ring reset, bounded in iru_crossings.sdc
set_input_delay {*}[at_mean_arrival ring_clk] 0.0 [get_ports ring_rst_n]
