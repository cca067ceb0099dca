# Asynchronous resets and the register ring crossing

# rst_n is asserted asynchronously and released through the core reset synchronizer, so only its delay to
# that synchronizer is bounded, to one core clock period.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk, since the synchronizer takes care of its release.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asserted asynchronously and released through the ring reset synchronizer, bounded the same way.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to ring_clk, since the synchronizer takes care of its release.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core: the request enters a two-flop synchronizer, and the staging register loads the holding
# register only after that request is through, two clk periods later. One core period bounds both paths.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core paths are asynchronous, so they have no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the acknowledge and fetch levels enter two-flop synchronizers in the ring and carry no data,
# so one core period bounds them too.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring paths are asynchronous, so they have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
