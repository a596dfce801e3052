# Each input port drives one fixed cell within 50 um of its pin (Plan, section Clock tree), so that the chip's
# driver sees a short wire and one input, and each output port is driven by one buffer within 50 um of its pin,
# so that the port's timing does not hang on a long wire. Needs a proc fail {message} in the caller.
# ports_left_out: inputs that don't have their cell yet at this stage (the clocks get theirs with the tree)

proc pin_cell_distance {port inst} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set cell_box [$inst getBBox]
  return [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - ([$cell_box xMin] + [$cell_box xMax]) / 2) +
    abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - ([$cell_box yMin] + [$cell_box yMax]) / 2)) / double($dbu)}]
}

proc check_input_cells {block ports_left_out} {
  set reach 50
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
    set distance [pin_cell_distance $port $inst]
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

proc check_output_cells {block} {
  set reach 50
  set checked 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} {
      continue
    }
    incr checked
    set pins [[$port getNet] getITerms]
    if {[llength $pins] != 1} {
      fail "output $name is on a net with [llength $pins] cell pins, not one buffer"
      continue
    }
    set inst [[lindex $pins 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      fail "output $name is driven by [$inst getName], a [[$inst getMaster] getName], not a buffer"
    }
    set distance [pin_cell_distance $port $inst]
    if {$distance > $reach} {
      fail "output $name is driven by [$inst getName] [format %.0f $distance] um from its pin, over $reach um"
    }
  }
  if {$checked == 0} {
    fail "no output ports read"
  }
  return $checked
}
