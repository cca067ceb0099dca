# Scan chain ports, timed against the clock of their chain with the budget of the mode
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_port_delay $core_scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $core_scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max $scan_port_delay $core_scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $core_scan_outputs

# The last chain holds the ring_clk flops, so its ports follow ring_clk and cross no domain
set_input_delay {*}[at_mean_arrival ring_clk] -max $scan_port_delay [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival ring_clk] -max $scan_port_delay [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0.0 [get_ports {scan_out[7]}]
