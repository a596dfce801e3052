# Flow constraints: functional clocks, with the test inputs left free so that shift paths get hold repair too

create_clock -name clk -period 9.71 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.2913 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/common.sdc
source constraints/fabric_crossing.sdc
