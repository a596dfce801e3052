# Wire estimates matched to the sign-off extraction

# The sign-off extraction takes the kit's cut resistance (20 ohm for Via1 to Via4, 4 and 2.2 ohm for the top
# vias), ten times what the platform estimates with. At the slow corner it also scales the extracted
# capacitance by 1.12, and in the frozen rebuild the extracted capacitance of the 1,413 nets that global
# route put at 50 fF or more came out 15% above the global-route estimate. So repair sees the slow corner's
# wire capacitance raised by 1.12 x 1.15 = 1.29 on every layer.
set slow_capacitance_scale 1.29

foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
}

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
foreach line [split [read $platform_rc] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $slow_capacitance_scale}] \
      -corner slow
    incr scaled
  } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
    set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $slow_capacitance_scale}] -corner slow
    incr scaled
  }
}
close $platform_rc

# five layers and the two average wires
if {$scaled != 7} {
  utl::error FLW 903 "Expected 7 wire values in the platform's setRC.tcl, found $scaled."
}
