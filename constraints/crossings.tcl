# Asynchronous reset and clock crossings, the same in every mode

# rst_n is asynchronous to clk and only feeds the two-stage reset synchronizer, which
# retimes both edges, so its path to the first stage is bounded to one clk period of the
# mode. In shift mode the tester's 2 ns on every input would not fit a bound of 833 ps.
# The bound counts both clock latencies, as every port budget does. Its input delay counts
# from the register nearest the mean clock arrival, so with -ignore_clock_latency the
# launch kept that register's insertion delay and the capture lost its own, and the path
# inside the block had 833 - 416.5 ps less the tree's mean insertion delay: +0.5 ps after
# trial-1.2c's routed repair, and -23.1 ps at the clock tree stage of the next builds,
# whose mean arrival was 23 ps later. With both latencies the path has the half period
# less the uncertainty and setup, like the other ports of its group.
set_max_delay [get_property [get_clocks clk] period] -from $reset_input
# Both edges are retimed by the synchronizer, so rst_n has no hold requirement.
set_false_path -hold -from $reset_input

# clk and hclk are asynchronous, and every crossing ends in a synchronizer or in a
# handshake that holds its data stable, so only the path delay is bounded, to one clk period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# As above, from hclk to clk.
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# As above, from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
