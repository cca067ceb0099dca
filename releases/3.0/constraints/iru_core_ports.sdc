# Ports timed against clk

# Sample input, north edge
set sample_inputs [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}[at_mean_arrival clk] -max 2.8 $sample_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $sample_inputs
set_output_delay {*}[at_mean_arrival clk] -max 2.8 [get_ports in_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports in_ready]

# Sample output, south edge
set sample_outputs [get_ports {out_valid out_data[*] out_last out_repaired out_overflow}]
set_output_delay {*}[at_mean_arrival clk] -max 2.8 $sample_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $sample_outputs
set_input_delay {*}[at_mean_arrival clk] -max 2.8 [get_ports out_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports out_ready]

# Core reset, bounded in iru_crossings.sdc
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
