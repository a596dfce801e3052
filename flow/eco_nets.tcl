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

# Nets whose pins changed or moved since the snapshot lose what is left of their wires and are routed
# again, as are the new nets. Returns how many there are.
proc eco_unroute_changed {snapshot} {
  lassign $snapshot cells_before pins_before
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [$inst getLocation]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  return $rerouted
}
