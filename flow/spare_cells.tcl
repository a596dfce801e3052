# Spare cells for metal-only ECOs, in groups spread evenly over both logic channels

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# one group: small logic, a mux, two buffer sizes and a flop
set spare_group {
  nand2 sg13g2_nand2_1 3
  nor2 sg13g2_nor2_1 3
  inv sg13g2_inv_1 2
  mux2 sg13g2_mux2_1 1
  buf sg13g2_buf_1 1
  bufx4 sg13g2_buf_4 1
  flop sg13g2_dfrbp_1 1
}

# Every input is tied low, the flop's clock and reset too, so the flop holds 0 and joins neither the clock
# tree nor a scan chain. A tie cell drives at most eight pins, the kit's fanout limit.
set tie_master sg13g2_tielo
set tie_fanout 8

set group_width 0
set group_inputs 0
foreach {kind master count} $spare_group {
  set cell [$db findMaster $master]
  incr group_width [expr {$count * [$cell getWidth]}]
  foreach mterm [$cell getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr group_inputs $count
    }
  }
}
set ties [expr {($group_inputs + $tie_fanout - 1) / $tie_fanout}]
incr group_width [expr {$ties * [[$db findMaster $tie_master] getWidth]}]
set group_area [expr {$group_width * [[$db findMaster $tie_master] getHeight] / double($dbu * $dbu)}]

# About 0.5% of the routed block's standard-cell area. The tree, timing repair and hold buffers add about a
# fifth to the area seen here (1.45 mm2 at the floorplan of the release run, 1.74 mm2 routed).
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set routed_growth 1.2
set groups [expr {round(0.005 * $routed_growth * $cell_area / $group_area)}]

# Channel bands and positions; C1 is the taller channel and takes its share of the groups.
set plan [floorplan_plan [expr {([$core yMax] - [$core yMin]) / double($dbu)}]]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set bands {}
foreach channel {c1 c2} {
  lassign [dict get $plan $channel] low high
  lappend bands [expr {$core_y0 + $low}] [expr {$core_y0 + $high}]
}
lassign $bands c1_low c1_high c2_low c2_high
set c1_groups [expr {round($groups * ($c1_high - $c1_low) / ($c1_high - $c1_low + $c2_high - $c2_low))}]

set rows_per_channel 3
set places {}
foreach {low high} $bands share [list $c1_groups [expr {$groups - $c1_groups}]] {
  set columns [expr {int(ceil($share / double($rows_per_channel)))}]
  set width [expr {[dict get $plan width] - $::fp_site_x * 200}]
  for {set index 0} {$index < $share} {incr index} {
    set row [expr {$index / $columns}]
    set column [expr {$index % $columns}]
    set x [expr {$core_x0 + $::fp_site_x * 100 + ($column + 0.5) * $width / $columns}]
    set y [expr {$low + ($row + 0.5) * ($high - $low) / $rows_per_channel}]
    lappend places [list $x $y]
  }
}

# Each group sits in one row from its point eastward, moved on past anything already placed there.
proc spare_overlaps {block x0 y0 x1 y1} {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return [$box xMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return [$box xMax]
    }
  }
  return ""
}

set site [expr {round($::fp_site_x * $dbu)}]
set row_height [expr {round($::fp_row * $dbu)}]
set placed 0
set spares {}
foreach place $places {
  lassign $place x y
  set x0 [expr {[$core xMin] + (round($x * $dbu) - [$core xMin]) / $site * $site}]
  set y0 [expr {[$core yMin] + (round($y * $dbu) - [$core yMin]) / $row_height * $row_height}]
  while {[set past [spare_overlaps $block $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $row_height}]]] ne ""} {
    set x0 [expr {[$core xMin] + ($past - [$core xMin] + $site - 1) / $site * $site}]
  }
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y0} {
      set orient [$row getOrient]
    }
  }

  set inputs {}
  set cells {}
  foreach {kind master count} $spare_group {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${placed}_${kind}_$index"]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "spare_${placed}_tie_$index"]
    set net [odb::dbNet_create $block "spare_${placed}_low_$index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie
  }

  set x $x0
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    lappend spares $inst
  }
  incr placed
}

# Supplies first, since global_connect passes over cells marked do not touch
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
utl::report [format "Spare cells: %d groups, %d cells, %.0f um2 (%.2f%% of %.0f um2 of cells now)" $placed \
  [llength $spares] [expr {$placed * $group_area}] [expr {100.0 * $placed * $group_area / $cell_area}] $cell_area]
