# Pins by interface: tags and clk on the west edge beside C2, output on the east edge at C1, fabric, JTAG and scan on the south edge

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set plan [floorplan_plan [expr {[$core dy] / double($dbu)}]]

# Places pins in order along one edge, centred on the given point, at a fixed pitch.
proc place_edge {pins edge centre pitch} {
  upvar die_x1 die_x1
  set start [expr {$centre - ([llength $pins] - 1) * $pitch / 2.0}]
  set index 0
  foreach pin $pins {
    set offset [expr {$start + $index * $pitch}]
    switch $edge {
      west  { place_pin -pin_name $pin -layer Metal3 -location [list 0.0 $offset] -pin_size {1.0 0.3} -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer Metal3 -location [list $die_x1 $offset] -pin_size {1.0 0.3} -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer Metal2 -location [list $offset 0.0] -pin_size {0.3 1.0} -force_to_die_boundary }
    }
    incr index
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# time tags, lane by lane, with the core clock and reset in the middle
set west {}
foreach lane {0 1 2 3} {
  if {$lane == 2} {
    lappend west rst_n clk
  }
  lappend west "tag_valid\[$lane\]" {*}[bus tag_time [expr {16 * $lane + 15}] [expr {16 * $lane}]]
}
lassign [dict get $plan c2] c2_low c2_high
place_edge $west west [expr {$core_y + ($c2_low + $c2_high) / 2.0}] 3.36

# decoded output at the height of C1, where the outer decoder and CRC sit
set east [list out_ready out_valid out_last out_crc_fail {*}[bus out_data 31]]
lassign [dict get $plan c1] c1_low c1_high
place_edge $east east [expr {$core_y + ($c1_low + $c1_high) / 2.0}] 3.36

# AHB-Lite and JTAG below B3, beside the slave, the TAP and the test control
set south [list hclk ahb_hresetn ahb_hsel {*}[bus ahb_htrans 1] ahb_hwrite {*}[bus ahb_hsize 2] ahb_hready \
  {*}[bus ahb_haddr 11] {*}[bus ahb_hwdata 31] {*}[bus ahb_hrdata 31] ahb_hreadyout ahb_hresp ahb_irq \
  tck trst_n jtag_tms jtag_tdi jtag_tdo jtag_tdo_en]
lassign [dict get $plan pocket] pocket_x0 pocket_y0 pocket_x1
place_edge $south south [expr {$core_x + ($pocket_x0 + $pocket_x1) / 2.0}] 4.8

# scan through the column gaps of the south row
lassign [dict get $plan large] large_w
lassign [dict get $plan columns] column1 column2 column3
set gap1 [expr {$core_x + ($column1 + $large_w + $column2) / 2.0}]
set gap2 [expr {$core_x + ($column2 + $large_w + $column3) / 2.0}]
place_edge [list scan_en {*}[bus scan_in 7]] south $gap1 1.92
place_edge [bus scan_out 7] south $gap2 1.92
