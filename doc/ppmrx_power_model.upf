# Power model of the PPM receiver (ppmrx) as a hard macro, UPF 2.1
upf_version 2.1

begin_power_model ppmrx_power -for {ppmrx}

set_design_attributes -elements {.} -attribute {UPF_is_hard_macro TRUE}

# supply pins
create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports {VDD}
connect_supply_net VSS -ports {VSS}

# The SRAMs' VDDARRAY! is tied to VDD inside the block, so one supply set
# serves every cell and every port.
create_supply_set ss_ppmrx -function {power VDD} -function {ground VSS}
create_power_domain PD_ppmrx -elements {.} -supply {primary ss_ppmrx}

# inputs, seen from the parent
set_port_attributes -receiver_supply ss_ppmrx -ports {
  clk rst_n
  tag_valid tag_time
  out_ready
  hclk ahb_hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  tck trst_n jtag_tms jtag_tdi
  scan_en scan_in
}

# outputs, seen from the parent
set_port_attributes -driver_supply ss_ppmrx -ports {
  out_data out_valid out_last out_crc_fail
  ahb_hreadyout ahb_hrdata ahb_hresp ahb_irq
  jtag_tdo jtag_tdo_en
  scan_out
}

# supply states
add_power_state ss_ppmrx \
  -state {ON -supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} || ground == `{OFF}} -simstate CORRUPT}

end_power_model
