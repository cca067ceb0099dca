# Scan chain ports, timed against clk with the budget of the mode
set_input_delay {*}[at_mean_arrival clk] -max $scan_port_delay [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk] -max $scan_port_delay [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_out[*]}]
