# Macro rows of the floorplan: every macro found by its wrapper's instance and placed R0 or MX on the site grid

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set plan [floorplan_plan [expr {[$core dy] / double($dbu)}]]

# names in the plan: A0 to A3 and B0 to B3 from the LLR banks, CB0 to CB3 from the channel buffer in name order
set found [dict create]
set channel_buffer {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_llr_([ab])([0-3])[./]} $name -> group index]} {
    dict set found [string toupper $group]$index $inst
  } elseif {[regexp {^u_chbuf[./]} $name]} {
    lappend channel_buffer $inst
  } else {
    utl::error FLW 910 "Macro $name belongs to no memory of the floorplan"
  }
}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $channel_buffer] {
  dict set found CB$index $inst
  incr index
}
if {[dict size $found] != 12 || $index != 4} {
  utl::error FLW 911 "Expected 4 channel buffer and 8 LLR macros, found [dict keys $found]"
}

dict for {key place} [dict get $plan macros] {
  lassign $place x y orientation
  set inst [dict get $found $key]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::report "Macro $key [$inst getName] at [format {%.2f %.2f} [expr {$core_x + $x}] [expr {$core_y + $y}]] $orientation"
}

# routing passages
# The middle macro rows make a wall across the core, and the two column channels are the only ways
# through it besides the edge strips. Cells placed in them took the tracks that the crossing nets need,
# and global route sent those nets over the macros (658 overflowing gcells), so the channels beside the
# wall are kept free of cells.
set wall {}
foreach key {CB0 CB1 A3 B0 B1 B2} {
  lappend wall [[dict get $found $key] getBBox]
}
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set passage_margin [expr {round(20.0 * $dbu)}]
set wall_bottom [expr {[tcl::mathfunc::min {*}[lmap box $wall {$box yMin}]] - $passage_margin}]
set wall_top [expr {[tcl::mathfunc::max {*}[lmap box $wall {$box yMax}]] + $passage_margin}]
foreach {left right} {CB1 A3 CB0 CB1} {
  set x1 [[[dict get $found $left] getBBox] xMax]
  set x2 [[[dict get $found $right] getBBox] xMin]
  odb::dbBlockage_create $block $x1 $wall_bottom $x2 $wall_top
  utl::report "Passage kept free of cells: [format {%.2f %.2f %.2f %.2f} [expr {$x1 / $dbu}] [expr {$wall_bottom / $dbu}] [expr {$x2 / $dbu}] [expr {$wall_top / $dbu}]]"
}
