# LEF abstract of the block against its final netlist, the pin edges of the floorplan and the supply taps

foreach lef $::env(HANDOFF_KIT_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design ppmrx
set block [ord::get_db_block]

read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster ppmrx]
if {$master eq "NULL"} {
  error "no macro ppmrx in $::env(HANDOFF_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

set failures 0
proc fail {message} {
  upvar #0 failures failures
  puts "FAIL $message"
  incr failures
}

# pin edges, from the floorplan's table of pins
set edges {
  west  {clk rst_n tag_valid* tag_time*}
  east  {out_*}
  south {hclk ahb_* tck trst_n jtag_* scan_*}
}

proc pin_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# signal pins: one for each port, on its edge
set checked 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  incr checked
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "$name: no pin in the LEF"
    continue
  }
  if {[$mterm getIoType] ne [$term getIoType]} {
    fail "$name: [$mterm getIoType] in the LEF, [$term getIoType] in the netlist"
  }
  set expected ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    fail "$name: the floorplan gives no edge for this port"
    continue
  }
  set boxes [pin_boxes $mterm]
  if {![llength $boxes]} {
    fail "$name: pin without a shape"
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set on {}
    if {$x0 <= 0} { lappend on west }
    if {$x1 >= $width} { lappend on east }
    if {$y0 <= 0} { lappend on south }
    if {$y1 >= $height} { lappend on north }
    if {$on ne $expected} {
      fail "$name: $layer shape at ([expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]) lies on the edge '$on', not $expected"
    }
  }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$block findBTerm [$mterm getName]] eq "NULL"} {
    fail "[$mterm getName]: pin in the LEF that the netlist does not have"
  }
}
puts "signal pins: $checked ports checked"

# supply pins at the taps
set taps [dict create]
set power [open $::env(HANDOFF_POWER)]
while {[gets $power line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net points]} {
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
      dict lappend taps $net [list $layer $x $y]
    }
  }
}
close $power
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    fail "$net: no supply pin in the LEF"
    continue
  }
  if {[$mterm getSigType] ne $use} {
    fail "$net: USE [$mterm getSigType], not $use"
  }
  if {![dict exists $taps $net]} {
    fail "$net: no taps in $::env(HANDOFF_POWER)"
    continue
  }
  set boxes [pin_boxes $mterm]
  set used {}
  foreach tap [dict get $taps $net] {
    lassign $tap layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set hits 0
    foreach box $boxes {
      lassign $box box_layer x0 y0 x1 y1
      if {$box_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        incr hits
        lappend used $box
      }
    }
    if {$hits != 1} {
      fail "$net: $hits pin shapes at the tap $tap"
    }
  }
  if {[llength [lsort -unique $used]] != [llength $boxes]} {
    fail "$net: [llength $boxes] pin shapes for [llength [dict get $taps $net]] taps"
  }
  puts "$net: [llength $boxes] pin shapes, [llength [dict get $taps $net]] taps"
}

# obstructions over the block on the signal and grid layers
set covered [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  dict set covered $layer [expr {[dict exists $covered $layer] ? [dict get $covered $layer] + $area : $area}]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / (double($width) * $height) : 0.0}]
  if {$share < 0.99} {
    fail "$layer: obstructions cover [format %.1f [expr {100 * $share}]]% of the block"
  }
}

# antenna data, which odb reads but does not show, so from the text
set lef [open $::env(HANDOFF_LEF)]
set pin ""
set antenna [dict create]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([-0-9.eE+]+)} $line -> kind value]} {
    dict set antenna $pin $kind $value
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $lef
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set kind [expr {[$mterm getIoType] eq "INPUT" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
  if {![dict exists $antenna $name $kind]} {
    fail "$name: no $kind"
  } elseif {[$mterm getIoType] eq "OUTPUT" && [dict get $antenna $name $kind] <= 0} {
    fail "$name: $kind [dict get $antenna $name $kind] on an output"
  }
}

if {$failures} {
  puts "lef check: $failures failures"
  exit 1
}
puts "lef check: pass"
