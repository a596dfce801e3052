# LEF abstract of the routed block: signal pins, a supply pin at each tap, obstructions and antenna data

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# supply pins at the taps
# The database's VDD and VSS pins are the whole TopMetal1 buses. The chip lands its TopMetal2 only at the six
# taps a rail that sign-off fed, so the abstract offers those alone, each a square as tall as its bus.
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
if {[lsort [dict keys $taps]] ne {VDD VSS}} {
  error "no VDD and VSS taps in $::env(HANDOFF_POWER)"
}

dict for {net points} $taps {
  set term [$block findBTerm $net]
  set buses {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend buses [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
  }
  foreach point $points {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach bus $buses {
      lassign $bus bus_layer x0 y0 x1 y1
      if {$bus_layer eq $layer && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set half [expr {($y1 - $y0) / 2}]
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
        $pin setPlacementStatus FIRM
        set found 1
        break
      }
    }
    if {!$found} {
      error "the $net tap at $point lies on none of its buses"
    }
  }
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# cells on each port's net, for the antenna data
set connections [open $::env(HANDOFF_CONNECTIONS) w]
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [[$term getNet] getITerms] {
    set direction [expr {[$iterm isInputSignal] ? "input" : [$iterm isOutputSignal] ? "output" : "other"}]
    puts $connections [join [list [$term getName] [$term getIoType] [[$iterm getInst] getName] \
      [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $direction] \t]
  }
}
close $connections
