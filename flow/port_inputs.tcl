# Input port cells held at their pins

# The placer pulls a port buffer towards its logic, and the wire that it leaves behind loads the chip's
# driver (216 fF at ahb_hwdata[26] in release 1.0). Each data input drives one sg13g2_buf_4 beside its pin
# instead. Repair leaves the cell and the port net alone, and the cell is fixed once detailed placement
# has made it legal (flow/place_finish.tcl). The clock inputs get theirs after the tree (flow/clock_finish.tcl).
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster sg13g2_buf_4]
set clock_ports {clk hclk tck}

# A pin beside a macro puts its cell just outside the macro's halo, along the edge. The halo is the
# floorplan's 10 um (MACRO_PLACE_HALO), which this stage's environment leaves out.
proc pin_site {port master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [expr {10 * [$block getDbUnitsPerMicron]}]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set keep [$inst getBBox]
    set low [expr {[$keep xMin] - $halo - [$master getWidth]}]
    set high [expr {[$keep xMax] + $halo}]
    if {$x > $low && $x < $high && $y > [$keep yMin] - $halo - [$master getHeight] && $y < [$keep yMax] + $halo} {
      set x [expr {$x - $low < $high - $x ? $low : $high}]
    }
  }
  return [list $x $y]
}

proc pin_distance {port inst} {
  set box [[lindex [$port getBPins] 0] getBBox]
  set cell [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([$box xMin] - [$cell xMin]) + abs([$box yMin] - [$cell yMin])) / double($dbu)}]
}
set reach 20

set held 0
set added 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }

  # scan_in already drives a buffer at its pin (flow/scan_chains.tcl); any other port gets a new cell
  set loads [$net getITerms]
  set cell [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$cell getMaster] getName]] ||
      [pin_distance $port $cell] > $reach} {
    set cell [odb::dbInst_create $block $port_master "port_input_$added"]
    set driven [odb::dbNet_create $block "port_input_$added"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driven
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $driven
    $cell setLocation {*}[pin_site $port $port_master]
    $cell setPlacementStatus PLACED
    incr added
  }
  $cell setDoNotTouch 1
  $net setDoNotTouch 1
  incr held
}
utl::report "Ports: $held inputs drive a cell of their own at the pin, $added of them new"
