# Buffers at output ports

# Sign-off asks for a buffer or pad at each port that switches. The scan stitching gives each scan_out its
# own port buffer, but a block stitched before that change has the test_mode gate on the port. Every output
# port whose driver is not a buffer gets a sg13g2_buf_1 beside its pin; on a block that has them all, this
# step changes nothing.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set core [$block getCoreArea]
set port_buffers 0
set port_first [eco_first_free port_buffer_]

foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$port getNet]
  set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
  if {[llength $drivers] != 1} {
    utl::error FLW 905 "ECO: output port [$port getName] has [llength $drivers] drivers, not one."
  }
  set driver [lindex $drivers 0]
  if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }

  # The buffer takes over the port net, and the driver gets a net of its own.
  set index [expr {$port_first + $port_buffers}]
  set name "port_buffer_$index"
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  if {$buffer eq "NULL"} {
    utl::error FLW 908 "ECO: cell $name could not be made."
  }
  set driven [odb::dbNet_create $block "port_buffer_input_$index"]
  $driver disconnect
  $driver connect $driven
  [$buffer findITerm A] connect $driven
  [$buffer findITerm X] connect $net

  # beside the pin, inside the core; detailed placement finds it a legal site
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
utl::report "ECO: $port_buffers output ports driven by a cell other than a buffer get a port buffer"
