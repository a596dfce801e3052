# Buffers at macro inputs

# The SRAMs allow 0.5952 ns of slew on every input, and a net that ends on one after a detour round the
# macro rows can miss that however its driver is sized. Such a net is cut at the pin: the long wire then
# ends in a buffer beside the macro, which allows 2.5 ns, and the buffer drives the last few microns.
set macro_slew_limit [expr {0.5952 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set block [ord::get_db_block]
set macro_buffers 0
set macro_first [eco_first_free macro_input_buffer_]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] <= $macro_slew_limit} {
      continue
    }
    set index [expr {$macro_first + $macro_buffers}]
    set name "macro_input_buffer_$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    if {$buffer eq "NULL"} {
      utl::error FLW 908 "ECO: cell $name could not be made."
    }
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block "macro_input_$index"]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $iterm connect $pin_net
    incr macro_buffers
  }
}
utl::report "ECO: $macro_buffers macro inputs above [format %.3f $macro_slew_limit] ns get a buffer of their own"

# Buffers at drivers

# Repair buffers a net along its Steiner tree, so a net whose routed wire detours round the macro rows can
# stay over its limits once repair is done. Every driver still over its capacitance or slew limit on the
# sign-off parasitics gets a buf_8 beside it, which takes over the whole net (2.4 pF limit).
proc violating_pins {check} {
  sta::redirect_string_begin
  report_check_types $check -violators -digits 3
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

set drivers [dict create]
foreach name [concat [violating_pins -max_capacitance] [violating_pins -max_slew]] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 904 "ECO: violating pin $name is not in the design."
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach member [$net getITerms] {
    if {[$member isOutputSignal]} {
      dict set drivers [$net getName] $member
    }
  }
}

set driver_buffers 0
set driver_first [eco_first_free driver_buffer_]
dict for {net_name driver} $drivers {
  set net [$driver getNet]
  set index [expr {$driver_first + $driver_buffers}]
  set name "driver_buffer_$index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  if {$buffer eq "NULL"} {
    utl::error FLW 908 "ECO: cell $name could not be made."
  }
  set box [$driver getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set driver_net [odb::dbNet_create $block "driver_net_$index"]
  $driver disconnect
  $driver connect $driver_net
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  incr driver_buffers
}
utl::report "ECO: $driver_buffers drivers over their capacitance or slew limit get a buf_8"
