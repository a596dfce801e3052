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

# Detailed routing of an ECO, with every clock net on a non-default rule routed afresh by the same run.
# The detailed router reads the wires of a net back from the database at the layer's default width, whatever
# the net's rule (runs/2026-12-23-release-1.1-build.rst, third start):
# - with the rule kept, it finds about 1,100 violations on those nets before any change, routes all 75 of them
#   and 49 of their neighbours again in pieces, and sign-off's extraction then found 45 of them open;
# - with the rule taken off during routing and the wires put back afterwards (commit e741a55), it spaced the
#   nets that it routed from the wide wires as if they were of default width, and sign-off's routing, DRC and
#   LVS checks failed on the result (196 spacing violations beside wide-rule wires and two shorts);
# - with the nets made special and their wires given as obstructions, it crashed in its writer.
# So the ECO takes the wires off every net with a rule before each detailed routing step, and the router
# routes them with their rule from the global routes, as it did in the first routing. Their routes change
# in every such step, and so do their delays; the next ECO round and sign-off's extraction see the result.
proc eco_detailed_route {drt_args} {
  set fresh 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr fresh
    }
  }
  utl::report "ECO: $fresh wide-rule nets routed afresh"
  detailed_route {*}$drt_args
}
