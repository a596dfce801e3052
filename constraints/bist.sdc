# Memory BIST mode: March C- on all twelve macros at 103 MHz, started from AHB-Lite

create_clock -name clk -period 9.71 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.2913 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test logic off
# The tester or the chip holds scan_en low outside scan.
set_case_analysis 0 [get_ports scan_en]
# test_mode is a TAP register that stays low until SCAN_MODE is loaded.
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap.test_mode*] -filter "direction == output"]

# macros on their BIST port
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
# Each wrapper's BIST enable register is high for the whole run, which selects the BIST port.
set_case_analysis 1 [get_pins -of_objects $macros -filter "lib_pin_name == A_BIST_EN"]

source constraints/common.sdc
source constraints/fabric_crossing.sdc
