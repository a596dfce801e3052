# Flow constraints once the clock tree is built

source constraints/flow.sdc

# test_mode
# The TAP loads test_mode and holds it while clk and hclk run, and every sign-off mode fixes it by case
# analysis. With the trees built it would be timed from tck into the scan enable of every hclk flop.
set_false_path -from [get_cells u_tap.test_mode*]

# fabric reset in test mode
# With test_mode free, ahb_hresetn reaches the core registers' resets through the test bypass of the
# synchronizers, against a 10 ns input budget on hclk. The bypass is live only in shift and capture,
# where the tester holds the pin inactive and sign-off fixes it by case analysis.
set_false_path -from [get_ports ahb_hresetn] -to [get_clocks clk]

# scan enable
# Every sign-off mode holds scan_en by case analysis, so it never carries data there. In the flow it stays
# free so that the shift paths into SI are timed and repaired for hold, but its own arrival at the SCE pins
# would be timed as a clk path into every hclk flop.
set_false_path -from [get_ports scan_en]

# data slew
# Repair after the tree keeps every slew within 1 ns. In the frozen rebuild longer slews on the wires round
# the macro rows grew past the macro inputs' 0.595 ns limit once routed (36 pins at slow), and the one setup
# miss went through a nor2_2 whose 2.1 ns slew took a fifth of the cycle.
set_max_transition 1.0 [current_design]
