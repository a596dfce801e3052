# Supply pins of the cells that placement added, on the same rules as the grid
# global_connect passes over cells kept out of repair, so the port cells are released for it.
set kept [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
  expr {[$inst isDoNotTouch] ? $inst : ""}}] {}]
foreach inst $kept {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Each input's own cell stays where detailed placement made it legal, through the tree, routing and the ECO.
set fixed 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || ![[$port getNet] isDoNotTouch]} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    [$iterm getInst] setPlacementStatus FIRM
    incr fixed
  }
}
utl::report "Ports: $fixed input cells fixed beside their pins"
