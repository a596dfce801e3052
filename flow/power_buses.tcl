# TopMetal1 buses along the north and south edges, fed by the chip at six taps a rail

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set top_metal [$tech findLayer TopMetal1]
set jumper_metal [$tech findLayer Metal5]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]

# VDD is the outer bus on the north edge and VSS on the south edge
set width [expr {round(20.0 * $dbu)}]
set gap [expr {round(5.0 * $dbu)}]
set clearance [expr {round(3.0 * $dbu)}]
set north_outer [list [expr {$core_y1 - $width}] $core_y1]
set north_inner [list [expr {$core_y1 - 2 * $width - $gap}] [expr {$core_y1 - $width - $gap}]]
set south_outer [list $core_y0 [expr {$core_y0 + $width}]]
set south_inner [list [expr {$core_y0 + $width + $gap}] [expr {$core_y0 + 2 * $width + $gap}]]
set buses [dict create VDD [list $north_outer $south_inner] VSS [list $north_inner $south_outer]]

# TopVia1 cuts that pdngen made, by the width of the TopMetal1 they land on
set land_vias [dict create]
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} {
    set box [$via getBBox]
    set via_width [$box getDX]
    if {![dict exists $land_vias $via_width] || [$box getDY] > [lindex [dict get $land_vias $via_width] 1]} {
      dict set land_vias $via_width [list $via [$box getDY]]
    }
  }
}

# pdngen trims straps to the shapes they reach, so each strap is drawn again from bus to bus. It stops short
# of the other net's bus, and the outer net's straps cross under the inner bus on a Metal5 jumper with a
# TopVia1 land at each end. Beyond its own inner bus, each strap goes on to the core edge as a Metal5 tail,
# so that the rails under the other net's outer bus still reach it.
set kept [dict create VDD {} VSS {}]
set land_boxes [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  set columns [dict create]
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $top_metal && [$box getDY] > [$box getDX]} {
      dict set columns [list [$box xMin] [$box xMax]] 1
      odb::dbSBox_destroy $box
    }
  }

  dict for {column unused} $columns {
    lassign $column x0 x1
    set strap_width [expr {$x1 - $x0}]
    if {![dict exists $land_vias $strap_width]} {
      utl::error FLW 920 "No TopVia1 of the grid fits a $strap_width nm strap of $net_name"
    }
    lassign [dict get $land_vias $strap_width] land_via land

    if {$net_name eq "VDD"} {
      set low [lindex $south_inner 0]
      set high [expr {[lindex $north_inner 0] - $clearance}]
      set jumper [list [expr {$high - $land}] [expr {[lindex $north_outer 0] + $land}]]
      set tail [list $core_y0 [expr {$low + $land}]]
      set lands [list [expr {$high - $land}] [lindex $north_outer 0] $low]
    } else {
      set low [expr {[lindex $south_inner 1] + $clearance}]
      set high [lindex $north_inner 1]
      set jumper [list [expr {[lindex $south_outer 1] - $land}] [expr {$low + $land}]]
      set tail [list [expr {$high - $land}] $core_y1]
      set lands [list [expr {[lindex $south_outer 1] - $land}] $low [expr {$high - $land}]]
    }

    odb::dbSBox_create $wire $top_metal $x0 $low $x1 $high STRIPE
    foreach span [list $jumper $tail] {
      odb::dbSBox_create $wire $jumper_metal $x0 [lindex $span 0] $x1 [lindex $span 1] STRIPE
    }
    foreach land_low $lands {
      dict lappend land_boxes $net_name \
        [odb::dbSBox_create $wire $land_via [expr {($x0 + $x1) / 2}] [expr {$land_low + $land / 2}] STRIPE]
    }
    dict lappend kept $net_name [list $x0 $low $x1 $high]
  }

  foreach span [dict get $buses $net_name] {
    odb::dbSBox_create $wire $top_metal $core_x0 [lindex $span 0] $core_x1 [lindex $span 1] STRIPE
    dict lappend kept $net_name [list $core_x0 [lindex $span 0] $core_x1 [lindex $span 1]]
  }
}

# Cuts up to TopMetal1 survive only where their centre lies on their own net's TopMetal1.
set removed 0
foreach net_name {VDD VSS} {
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach box [$wire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getTopLayer] getName] ne "TopMetal1"} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach area [dict get $kept $net_name] {
      lassign $area ax0 ay0 ax1 ay1
      if {$x >= $ax0 && $x <= $ax1 && $y >= $ay0 && $y <= $ay1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
utl::report "Power buses: $removed TopVia1 cuts removed where the other net's bus passes"

# The TopVia1 cuts of a strap's rail stacks can fall within a cut space of a land's cuts, where the two arrays
# merge into shapes of the wrong size (TV1.a) or stand too close (TV1.b). Such a stack gives up its TopVia1
# and reaches TopMetal1 through the land beside it.
proc cut_box {sbox} {
  set via [$sbox getBlockVia]
  set vx0 {}
  set cuts {}
  foreach shape [$via getBoxes] {
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
    set all [expr {$vx0 eq "" ? [list $x0 $y0 $x1 $y1] : [list [expr {min($vx0, $x0)}] [expr {min($vy0, $y0)}] [expr {max($vx1, $x1)}] [expr {max($vy1, $y1)}]]}]
    lassign $all vx0 vy0 vx1 vy1
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      lappend cuts [list $x0 $y0 $x1 $y1]
    }
  }
  if {$cuts eq {}} {
    utl::error FLW 921 "Via [[$sbox getBlockVia] getName] has no cut"
  }
  set cx0 [tcl::mathfunc::min {*}[lmap c $cuts {lindex $c 0}]]
  set cy0 [tcl::mathfunc::min {*}[lmap c $cuts {lindex $c 1}]]
  set cx1 [tcl::mathfunc::max {*}[lmap c $cuts {lindex $c 2}]]
  set cy1 [tcl::mathfunc::max {*}[lmap c $cuts {lindex $c 3}]]
  set dx [expr {[$sbox xMin] - $vx0}]
  set dy [expr {[$sbox yMin] - $vy0}]
  return [list [expr {$cx0 + $dx}] [expr {$cy0 + $dy}] [expr {$cx1 + $dx}] [expr {$cy1 + $dy}]]
}
set cut_space [expr {round(0.42 * $dbu)}]
set cleared 0
foreach net_name {VDD VSS} {
  set lands [dict get $land_boxes $net_name]
  set land_cuts [lmap land $lands {cut_box $land}]
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach box [$wire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getTopLayer] getName] ne "TopMetal1"} {
      continue
    }
    if {$box in $lands} {
      continue
    }
    lassign [cut_box $box] x0 y0 x1 y1
    foreach cut $land_cuts {
      lassign $cut lx0 ly0 lx1 ly1
      if {$x0 < $lx1 + $cut_space && $x1 > $lx0 - $cut_space && $y0 < $ly1 + $cut_space && $y1 > $ly0 - $cut_space} {
        # A Metal5 patch joins the stack to the land's Metal5, since some rails under the buses are short
        # pieces that reach TopMetal1 through this one stack.
        set px0 [$box xMin]
        set px1 [$box xMax]
        set py0 [expr {min([$box yMin], $ly0)}]
        set py1 [expr {max([$box yMax], $ly1)}]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $jumper_metal $px0 $py0 $px1 $py1 STRIPE
        incr cleared
        break
      }
    }
  }
}
utl::report "Power buses: $cleared rail stacks gave up their TopVia1 within a cut space of a land"

# Both buses of a net are its block pins, where the chip's TopMetal2 lands.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  foreach span [dict get $buses $net_name] {
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $top_metal $core_x0 [lindex $span 0] $core_x1 [lindex $span 1]
    $pin setPlacementStatus FIRM
  }
}

# Six taps a rail, three on each edge at a sixth, a half and five sixths of the width, on the bus centre lines.
# They are the sign-off's power sources, written for signoff/ppmrx.power.toml.
set taps [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $taps "# TopMetal1 taps of the chip's TopMetal2, from flow/power_buses.tcl on the floorplan\n\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  foreach span [dict get $buses $net_name] {
    set y [expr {([lindex $span 0] + [lindex $span 1]) / 2.0 / $dbu}]
    foreach share {1 3 5} {
      set x [expr {($core_x0 + ($core_x1 - $core_x0) * $share / 6.0) / $dbu}]
      lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
    }
  }
  puts $taps "sources.$net_name = \[[join $points {, }]\]"
}
close $taps
