# Each input port drives one fixed cell within 50 um of its pin (Plan, section Clock tree), so that the chip's
# driver sees a short wire and one input. Needs a proc fail {message} in the caller.
# ports_left_out: inputs that don't have their cell yet at this stage (the clocks get theirs with the tree)

proc check_input_cells {block ports_left_out} {
  set reach 50
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set checked 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || $name in $ports_left_out ||
        [$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0} {
      continue
    }
    incr checked
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1} {
      fail "input $name drives [llength $loads] cells, not one"
      continue
    }
    set inst [[lindex $loads 0] getInst]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set cell_box [$inst getBBox]
    set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - ([$cell_box xMin] + [$cell_box xMax]) / 2) +
      abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - ([$cell_box yMin] + [$cell_box yMax]) / 2)) / double($dbu)}]
    if {$distance > $reach} {
      fail "input $name drives [$inst getName] [format %.0f $distance] um from its pin, over $reach um"
    }
    if {![$inst isFixed]} {
      fail "input $name drives [$inst getName], which is [$inst getPlacementStatus], not fixed"
    }
  }
  if {$checked == 0} {
    fail "no input ports read"
  }
  return $checked
}
