# Trial: register tree in two halves, one on each side of the middle macro rows (scripts/clock_trial.tcl with TRIAL_SPLIT)

# The stock tree draws its H-tree through the macros, whose wires then detour on routing and spread the
# registers by 1.6 ns. Each half gets its own root in the west strip, where nothing blocks the way.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set wall_low [$core yMax]
set wall_high [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < $middle_y && [$box yMax] > $middle_y - 400 * $dbu} {
      set wall_low [expr {min($wall_low, [$box yMin])}]
      set wall_high [expr {max($wall_high, [$box yMax])}]
    }
  }
}
set divide [expr {($wall_low + $wall_high) / 2}]

set clock_net [$block findNet clk]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[$core xMin] + 20 * $dbu}]
set halves {}
foreach {side y} [list low [expr {$wall_low - 30 * $dbu}] high [expr {$wall_high + 30 * $dbu}]] {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clock_root_$side"]
  $root setLocation $root_x $y
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clock_$side"]
  $net setSigType CLOCK
  [$root findITerm X] connect $net
  dict set halves $side $net
  lappend roots $root
}

# sinks by side
set moved [dict create low 0 high 0]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set side [expr {[lindex [$inst getLocation] 1] < $divide ? "low" : "high"}]
  $iterm disconnect
  $iterm connect [dict get $halves $side]
  dict incr moved $side
}
foreach root $roots {
  [$root findITerm A] connect $clock_net
}
utl::report "Clock: register tree split at y [expr {$divide / $dbu}] um, $moved sinks below and above"

# every gated branch must be listed, or it gets no tree
set clock_nets [lmap net [dict values $halves] {$net getName}]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets [$gated getName]
    }
  }
}
set ::clock_split_nets $clock_nets
