# Port environment, budgets and asynchronous paths shared by every mode

source /opt/signoff/sdc.tcl

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set tag_ports [get_ports {tag_valid[*] tag_time[*]}]
set_load 0.010 $tag_ports
set_load 0.020 [all_outputs]
set_load 0.020 [get_ports {clk rst_n out_ready hclk ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_load 0.020 [get_ports {tck trst_n jtag_tms jtag_tdi scan_en scan_in[*]}]

# SRAM read data
# The kit's macro Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the pF, which
# no load meets. Its tables are characterized up to 64 fF, so that is the limit the outputs are held to.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "lib_pin_name =~ A_DOUT*"]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# time tags
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4.4 $tag_ports
set_input_delay {*}$core -min 0.0 $tag_ports

# decoded output
set out_inputs [get_ports out_ready]
set out_outputs [get_ports {out_data[*] out_valid out_last out_crc_fail}]
set_input_delay {*}$core -max 3.9 $out_inputs
set_input_delay {*}$core -min 0.0 $out_inputs
set_output_delay {*}$core -max 3.9 $out_outputs
set_output_delay {*}$core -min 0.0 $out_outputs

# scan, 40% of the core period of the mode
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs

# AHB-Lite, ahb_hresetn included because it is released in step with hclk
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$fabric -max 10.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# JTAG, 40% of the tck period (TDO is launched on the falling edge inside the TAP)
set tap [at_mean_arrival tck]
set jtag_budget [expr {0.4 * [get_property [get_clocks tck] period]}]
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set jtag_outputs [get_ports {jtag_tdo jtag_tdo_en}]
set_input_delay {*}$tap -max $jtag_budget $jtag_inputs
set_input_delay {*}$tap -min 0.0 $jtag_inputs
set_output_delay {*}$tap -max $jtag_budget $jtag_outputs
set_output_delay {*}$tap -min 0.0 $jtag_outputs

# asynchronous resets
set async_resets [get_ports {rst_n trst_n}]
# rst_n and trst_n are asserted at any time and released through synchronizers or into the idle TAP, so only
# a one-period bound is kept.
set_max_delay 9.71 -ignore_clock_latency -from $async_resets
# The reset release is retimed by the synchronizers, so there is no hold relation to the pin.
set_false_path -hold -from $async_resets

# JTAG clock crossings, with the core only, since the TAP and the fabric exchange no data
# The MBIST request and the status handshake cross from tck into the core through synchronizers, bounded to
# one core period.
set_max_delay 9.71 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Same crossing, no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The MBIST status is held in the core while the TAP takes it after a synchronized request.
set_max_delay 9.71 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Same crossing, no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# early macro clock
# The macro clock pins run 1.0 ns ahead of the registers so that their inputs meet hold without delay cells.
# The tree builds this offset, so it is set only while clocks are ideal.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set macro_clocks [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"]
  set_clock_latency -1.0 $macro_clocks
}
