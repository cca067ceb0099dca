# Exceptions that reach the sorter; the sorter exception check must reject every one of them.

# The compare loop of the sorting elements given two cycles
set_multicycle_path -setup 2 -from [get_pins {u_sorter.gen_element[*].u_element.held*/CLK}]

# Reset pins everywhere, the sorter's among them
set_false_path -to [get_pins */RESET_B]

# A bound inside clk covers the sorter's own paths
set_max_delay 14.0 -from [get_clocks clk] -to [get_clocks clk]

# A pattern kept in a variable
set picked [get_pins u_sort*/D]
set_false_path -hold -to $picked

# The ring crossing alone, which keeps clear of the sorter
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
