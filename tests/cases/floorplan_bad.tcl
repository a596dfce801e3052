# A placement that breaks the plan three ways, for the floorplan check's own test

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# A0 turned upside down in its place, so that its pins face the north edge
set macro [$block findInst u_llr_a0.u_sram.u_macro]
set corner [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation [expr {[$corner xMax]}] [expr {[$corner yMax]}]

# a cell moved into the halo under A1
set a1 [[$block findInst u_llr_a1.u_sram.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$a1 xMin] + 100 * $dbu}] [expr {[$a1 yMin] - 5 * $dbu}]
    break
  }
}

# clk moved to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 500}] [expr {[$die xMax] / 2 + 300}] [$die yMax]

write_db $::env(BAD_DB)
