# Core and fabric clocks, asynchronous outside shift

# Configuration crosses as held registers qualified by a synchronized toggle, so one core period bounds every bit.
set_max_delay 9.71 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Same crossing, no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Status and events return the same way, held in the core until the fabric side has taken them.
set_max_delay 9.71 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same crossing, no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
