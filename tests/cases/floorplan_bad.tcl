# A placement that breaks the plan six ways, for the floorplan check's own test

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

# scan_out[7] cut off its chain, and chain 3 cut 40 flops short
set buffer [$block findInst scan_out_gate_7]
[$buffer findITerm A] disconnect
set buffer [[$block findInst scan_out_gate_3] findITerm A]
set net [$buffer getNet]
# a repair buffer on the chain is passed through its input
set step 0
while {$step < 40} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set scan_input [[$iterm getInst] findITerm SCD]
    if {$scan_input eq "NULL"} {
      set net [[[$iterm getInst] findITerm A] getNet]
    } else {
      set net [$scan_input getNet]
      incr step
    }
  }
}
$buffer disconnect
$buffer connect $net

# the cell of ahb_hwdata[26] moved 200 um into the core and left unfixed
set cell [[lindex [[[$block findBTerm {ahb_hwdata[26]}] getNet] getITerms] 0] getInst]
lassign [$cell getLocation] x y
$cell setPlacementStatus PLACED
$cell setLocation $x [expr {$y + 200 * $dbu}]

# the buffer of jtag_tdo_en moved 200 um into the core
set cell [[lindex [[[$block findBTerm jtag_tdo_en] getNet] getITerms] 0] getInst]
lassign [$cell getLocation] x y
$cell setPlacementStatus PLACED
$cell setLocation $x [expr {$y + 200 * $dbu}]

write_db $::env(BAD_DB)
