# A copy of a database with a tenth more cell area in added hold buffers, one spare input left open, and
# the cell of one input port moved 200 um away and no longer fixed, and the buffer of one output port moved
# 200 um away, which the final figures must fail

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
set added 0
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight]}]
while {$added * $buffer_area < 0.1 * $area} {
  odb::dbInst_create $block $buffer "hold[expr {900000 + $added}]"
  incr added
}
puts "added $added unplaced hold buffers"

foreach inst [$block getInsts] {
  if {[string match spare_*_nand2_* [$inst getName]]} {
    set iterm [$inst findITerm A]
    $inst setDoNotTouch 0
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    puts "[$inst getName]/A left open"
    break
  }
}
set port [$block findBTerm {ahb_hwdata[26]}]
set input [[lindex [[$port getNet] getITerms] 0] getInst]
lassign [$input getLocation] x y
$input setPlacementStatus PLACED
$input setLocation [expr {$x + 200 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}] $y
puts "[$input getName] at ahb_hwdata\[26\] moved 200 um and unfixed"
set port [$block findBTerm jtag_tdo_en]
set output [[lindex [[$port getNet] getITerms] 0] getInst]
lassign [$output getLocation] x y
$output setPlacementStatus PLACED
$output setLocation $x [expr {$y + 200 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
puts "[$output getName] at jtag_tdo_en moved 200 um"
write_db $::env(BAD_DB)
