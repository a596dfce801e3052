# Register tree of clk in two halves, one on each side of the middle macro rows

# No layer up to Metal5 crosses the macros upright, so every tree wire drawn across the middle rows
# detours through a column gap once routed. The stock tree drew its H-tree across them and spread the
# registers by 1.6 ns. Each half gets its own root in the west strip, and the tree builder balances
# the two halves and the gated branches as usual.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# middle rows: the macros centred in the middle half of the core's height
set quarter [expr {([$core yMax] - [$core yMin]) / 4}]
set wall_low [$core yMax]
set wall_high [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$centre > [$core yMin] + $quarter && $centre < [$core yMax] - $quarter} {
    set wall_low [expr {min($wall_low, [$box yMin])}]
    set wall_high [expr {max($wall_high, [$box yMax])}]
  }
}
if {$wall_low >= $wall_high} {
  utl::error FLW 951 "no middle macro rows found to split the clock tree at"
}
set divide [expr {($wall_low + $wall_high) / 2}]

proc clock_side {inst} {
  return [expr {[lindex [$inst getLocation] 1] < $::clock_divide ? "south" : "north"}]
}
set ::clock_divide $divide

# A clock gate whose registers lie on both sides gets a twin on the far side, so that no gated
# branch crosses the macros either.
set twins 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gate_side [clock_side $inst]
  set far {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [clock_side [$iterm getInst]] ne $gate_side} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }

  set x 0
  set y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
  $twin setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $twin setPlacementStatus PLACED
  foreach pin {CLK GATE SCE} {
    [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set twin_net [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm GCLK] connect $twin_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $twin_net
  }
  utl::report "Clock: [$inst getName] twinned for [llength $far] registers across the macros"
  incr twins
}

# half roots in the west strip
set clock_net [$block findNet clk]
set root_x [expr {[$core xMin] + 20 * $dbu}]
set halves {}
set roots {}
foreach {side y} [list south [expr {$wall_low - 30 * $dbu}] north [expr {$wall_high + 30 * $dbu}]] {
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
set moved [dict create south 0 north 0]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set side [clock_side [$iterm getInst]]
  $iterm disconnect
  $iterm connect [dict get $halves $side]
  dict incr moved $side
}
foreach root $roots {
  [$root findITerm A] connect $clock_net
}
utl::report "Clock: register tree split at y [expr {$divide / $dbu}] um, [dict get $moved south] sinks south\
  and [dict get $moved north] north, $twins clock gates twinned"
