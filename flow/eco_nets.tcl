# Net bookkeeping for the ECO steps on the routed block: which nets a step changed, so that only those
# lose their wires and are routed again.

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
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
  }
  return [list $cells $pins]
}

# Whether a net's pins changed or moved since the snapshot, or the net is new.
proc eco_net_changed {snapshot net} {
  lassign $snapshot cells_before pins_before
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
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
