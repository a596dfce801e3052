# Net bookkeeping for the ECO steps on the routed block: which nets a step changed, so that only those
# lose their wires and are routed again.

# A net's pins as sorted pairs of cell and pin names.
proc eco_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# A net's pins with the locations of their cells.
proc eco_net_places {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[$iterm getInst] getLocation]}]]
}

# Cell locations and the pins of every signal net, taken before a step changes the block.
proc eco_net_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [$inst getLocation]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [eco_net_pins $net]
    }
  }
  return [list $cells $pins]
}

# Whether a net's pins changed or moved since the snapshot, or the net is new.
proc eco_net_changed {snapshot net} {
  lassign $snapshot cells_before pins_before
  set name [$net getName]
  set pins [eco_net_pins $net]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [$inst getLocation]} {
      return 1
    }
  }
  return 0
}

# Nets whose pins changed or moved since the snapshot lose what is left of their wires and are routed
# again, as are the new nets. Returns how many there are.
proc eco_unroute_changed {snapshot} {
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[eco_net_changed $snapshot $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  return $rerouted
}

# The segments that a wide-rule net has on its rule, as {layer x1 y1 x2 y2} at the rule's width.
proc eco_wide_rule_rects {net} {
  set rule [$net getNonDefaultRule]
  set half_widths [dict create]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      dict set half_widths [$layer getName] [expr {[$layer_rule getWidth] / 2}]
    }
  }
  set rects {}
  set previous {}
  set on_rule 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      set on_rule 0
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set on_rule 1
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      lassign $point x y
      set layer [[$decoder getLayer] getName]
      if {$on_rule && $previous ne "" && [lindex $previous 2] eq $layer && [dict exists $half_widths $layer]} {
        lassign $previous x0 y0
        set half [dict get $half_widths $layer]
        lappend rects [list $layer [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
          [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
      }
      set previous [list $x $y $layer]
    } elseif {($op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA) && $previous ne ""} {
      lset previous 2 [[$decoder getLayer] getName]
    }
  }
  return $rects
}

# Detailed routing of an ECO that keeps the wide-rule clock nets' wires as they are.
# The detailed router reads a net's wires back from the database at the layer's default width, whatever the
# net's rule (runs/2026-12-23-release-1.1-build.rst). With the rule kept it finds about 1,100 violations on
# those nets and routes them again, in pieces or afresh, and they come out later at the macros. So each net
# that has wires is routed without its rule, which the router then leaves alone, and its segments on the rule
# get patches at the rule's width, so that other nets are spaced from the wires as drawn. Its wires are kept
# on a copy of the block beforehand. Afterwards each gets its rule back, and its kept wires when the router
# moved none of its vias, which drops the patches. A net whose vias the router moved, for example to reach
# a diode that antenna repair added, keeps the router's wires with the patches and is named. A net with a
# rule and no wires, one whose pins changed, is routed with its rule.
proc eco_detailed_route {drt_args} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  if {![info exists ::eco_copy_block]} {
    set copy_db [odb::dbDatabase_create]
    odb::read_db $copy_db $::env(ECO_SOURCE)/6_final.odb
    set ::eco_copy_block [[$copy_db getChip] getBlock]
  }
  # Antenna repair takes the wires off some wide-rule nets whose pins it leaves as they were. Routed afresh
  # with their rule they came out with spacing violations and later at the macros, so they get back the
  # wires that they kept in the last step.
  set put_back 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] eq "NULL" && [info exists ::eco_kept_places]
        && [dict exists $::eco_kept_places $name] && [dict get $::eco_kept_places $name] eq [eco_net_places $net]} {
      [odb::dbWire_create $net] append [[$::eco_copy_block findNet $name] getWire]
      incr put_back
    }
  }
  utl::report "ECO: $put_back wide-rule nets get back the wires that antenna repair took off"
  set ::eco_kept_places [dict create]
  set kept {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set copy [$::eco_copy_block findNet [$net getName]]
    if {$copy eq "NULL"} {
      utl::error FLW 921 "ECO: wide-rule net [$net getName] is not in the source database"
    }
    if {[$copy getWire] ne "NULL"} {
      odb::dbWire_destroy [$copy getWire]
    }
    [odb::dbWire_create $copy] append [$net getWire]
    lappend kept $net [eco_wire_vias $net] $rule
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    foreach rect [eco_wide_rule_rects $net] {
      lassign $rect layer x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint $x $y
      $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    }
    $encoder end
    $net setNonDefaultRule NULL
  }
  detailed_route {*}$drt_args
  set moved 0
  foreach {net vias rule} $kept {
    $net setNonDefaultRule $rule
    if {[$net getWire] eq "NULL" || [eco_wire_vias $net] ne $vias} {
      utl::warn FLW 922 "ECO: the router moved vias of wide-rule net [$net getName], which keeps the router's wires"
      incr moved
      continue
    }
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append [[$::eco_copy_block findNet [$net getName]] getWire]
    dict set ::eco_kept_places [$net getName] [eco_net_places $net]
  }
  utl::report "ECO: [expr {[llength $kept] / 3 - $moved}] wide-rule nets keep their wires, $moved keep the router's"
}

# Antenna repair that leaves other nets' wires alone. repair_antennas takes the wires off some nets whose pins
# and cells it does not change. In the second ECO round of the b32b6a3 build it unrouted
# clock_south_2_42_net, which got no diode, and the router then laid it afresh along the guides of the
# ECO's own global route, round the east of macro u_llr_b3: 2,288 um where the routed base had 761 um, and a
# leaf clock 0.3 ns late at fast (runs/2026-12-24-release-1.1-crossings-build.rst). Here the block is kept
# in a file beforehand, and each net that lost its wires with its pins and their cells where they were gets
# those wires back. Nets that got a diode have a new pin and are routed again.
proc eco_repair_antennas {} {
  set block [ord::get_db_block]
  set kept [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set kept [$net getName] [eco_net_places $net]
    }
  }
  set file $::env(RESULTS_DIR)/eco_before_antennas.odb
  write_db $file
  repair_antennas
  set copy_db [odb::dbDatabase_create]
  odb::read_db $copy_db $file
  set copy_block [[$copy_db getChip] getBlock]
  set put_back 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" && [dict exists $kept $name] && [dict get $kept $name] eq [eco_net_places $net]} {
      [odb::dbWire_create $net] append [[$copy_block findNet $name] getWire]
      incr put_back
    }
  }
  odb::dbDatabase_destroy $copy_db
  file delete $file
  utl::report "ECO: $put_back nets get back the wires that antenna repair took off with their pins unchanged"
}

# A net's vias as sorted names and corners.
proc eco_wire_vias {net} {
  set vias {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
        set box [$shape getBox]
        lappend vias [list $name [$box xMin] [$box yMin]]
      }
    }
  }
  return [lsort $vias]
}
