# Shift mode: scan load and unload at 25 MHz, with clk and hclk from the tester in phase

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test mode, shift
# The tester holds scan_en high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# SCAN_MODE has been loaded, and the TAP holds test_mode high while tck stays idle.
set_case_analysis 1 [get_pins -of_objects [get_cells u_tap.test_mode*] -filter "direction == output"]

# resets held
# The tester holds every reset pin inactive while it shifts and captures, since the bypassed synchronizers
# would otherwise put the raw pins on the core and fabric flops of the other domain.
set_case_analysis 1 [get_ports {rst_n ahb_hresetn trst_n}]

# clk and hclk are timed together here, so that the lockup latches between their chains are timed.
source constraints/common.sdc

# Functional inputs of the crossing registers
# With scan_en high every scan flop takes SCD, so a path between clk and hclk that ends at a flop's functional D
# input is not captured in this mode, and the clk tree's later arrival makes no hold miss of it. Those paths lose
# their hold check only; setup stays bounded by the 40 ns shift cycle. The chains' own change of clock, lockup
# latch to SCD, keeps both checks, as do all paths within one clock.
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins -of_objects [all_registers -clock hclk -edge_triggered -cells] -filter "lib_pin_name == D"]
# Same reason, the other way.
set_false_path -hold -from [get_clocks hclk] \
  -to [get_pins -of_objects [all_registers -clock clk -edge_triggered -cells] -filter "lib_pin_name == D"]
