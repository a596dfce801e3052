# Net bookkeeping for the ECO steps on the routed block: which nets a step changed, so that only those
# lose their wires and are routed again.

# A net's pins as sorted pairs of cell and pin names.
proc eco_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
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

# Detailed routing of an ECO that leaves the wide-rule clock nets as the source database has them.
# Read back from the database, a net with a non-default rule looks to the router like about 1,100 violations
# on the routed block before any change (its tapered pin vias, it seems, taken at the rule's spacing): it
# routes all 75 such nets and 49 of their neighbours again, and in the first ECO round those nets then reached
# only some of their loads in sign-off's extraction (runs/2026-12-23-release-1.1-build.rst). So every net that
# has a rule and still has its wires is routed here without its rule: the router then sees its wires at their
# width, spaces other nets from them by the default rules, and writes them back without the rule's width. Then
# each gets its rule and the wires of the source database back. On the routed base, with no other change, the
# router found 5 spacing violations within two of those nets, routed parts of them again, and after this step
# the DEF of every net was the source's (runs/2026-12-23-release-1.1-build.rst). A net with a rule whose pins
# changed has lost its wires and is routed with its rule. One that the source database lacks, or whose pins
# differ there, stops the step.
proc eco_detailed_route {drt_args} {
  set block [ord::get_db_block]
  set kept {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend kept $net $rule
      $net setNonDefaultRule NULL
    }
  }
  detailed_route {*}$drt_args
  if {![info exists ::eco_source_block]} {
    set source_db [odb::dbDatabase_create]
    odb::read_db $source_db $::env(ECO_SOURCE)/6_final.odb
    set ::eco_source_block [[$source_db getChip] getBlock]
  }
  foreach {net rule} $kept {
    set source [$::eco_source_block findNet [$net getName]]
    if {$source eq "NULL" || [$source getWire] eq "NULL"} {
      utl::error FLW 920 "ECO: wide-rule net [$net getName] has no wires in the source database"
    }
    if {[eco_net_pins $net] ne [eco_net_pins $source]} {
      utl::error FLW 921 "ECO: wide-rule net [$net getName] has other pins than in the source database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $wire append [$source getWire]
    $net setNonDefaultRule $rule
  }
  utl::report "ECO: [expr {[llength $kept] / 2}] wide-rule nets keep the source database's wires"
}
