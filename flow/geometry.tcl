# Macro rows, channels and strips of the floorplan, shared by the floorplan, pin and macro scripts

set ::fp_strip 150.0
set ::fp_gap 40.0
set ::fp_seam 20.0
set ::fp_margin_x 6.72
set ::fp_margin_y 7.56
set ::fp_site_x 0.48
set ::fp_row 3.78
# frozen core height in rows (README, RTL freeze)
set ::fp_core_rows 683
# C2 gets 430 um of every 990 um of channel, as in the plan
set ::fp_c2_share [expr {430.0 / 990.0}]
set ::fp_large RM_IHPSG13_1P_1024x64_c2_bm_bist
set ::fp_small RM_IHPSG13_1P_512x64_c2_bm_bist

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc master_size {name} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set master [$db findMaster $name]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Positions relative to the core origin for a core of the given height: the width, the two channels,
# the column offsets and the lower left corner and orientation of each macro by its name in the plan.
proc floorplan_plan {core_height} {
  lassign [master_size $::fp_large] large_w large_h
  lassign [master_size $::fp_small] small_w small_h

  set width [snap_up [expr {2 * $::fp_strip + 3 * $large_w + 2 * $::fp_gap}] $::fp_site_x]
  set columns {}
  foreach k {0 1 2} {
    lappend columns [snap_up [expr {$::fp_strip + $k * ($large_w + $::fp_gap)}] $::fp_site_x]
  }

  # Rows go from the south edge up, each on the row grid. The core is a whole number of rows, so R1
  # ends up to one row short of the north edge.
  set fixed [expr {2 * $small_h + 2 * $large_h + $::fp_seam}]
  set c2 [expr {($core_height - $fixed) * $::fp_c2_share}]
  set drop [expr {round(($large_h - $small_h) / $::fp_row) * $::fp_row}]
  set r4 0.0
  set r3 [snap_up [expr {$large_h + $c2}] $::fp_row]
  set r2 [snap_up [expr {$r3 + $large_h + $::fp_seam}] $::fp_row]
  set r1 [snap_down [expr {$core_height - $small_h}] $::fp_row]

  lassign $columns x1 x2 x3
  set macros [dict create \
    A0  [list $x1 $r1 R0] A1 [list $x2 $r1 R0] A2 [list $x3 $r1 R0] \
    B0  [list $x1 $r2 MX] B1 [list $x2 $r2 MX] B2 [list $x3 $r2 MX] \
    CB0 [list $x1 $r3 R0] CB1 [list $x2 $r3 R0] A3 [list $x3 [expr {$r3 + $drop}] R0] \
    CB2 [list $x1 $r4 MX] CB3 [list $x2 $r4 MX] B3 [list $x3 [expr {$r4 + $drop}] MX]]

  return [dict create width $width height $core_height columns $columns macros $macros \
    large [list $large_w $large_h] small [list $small_w $small_h] \
    c1 [list [expr {$r2 + $small_h}] $r1] c2 [list $large_h $r3] pocket [list $x3 $r4 [expr {$x3 + $small_w}] [expr {$r4 + $drop}]]]
}
