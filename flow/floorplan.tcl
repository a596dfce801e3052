# Core outline from the synthesized cell area and the macro area at 56% utilization

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# scan twin of each flop, for the area that scan_replace will add
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }

  # Synthesis buffers are removed later in this stage, so they do not count.
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  if {[dict exists $scan_twin $name] && ![string match u_tap.* [$inst getName]]} {
    lassign [master_size [dict get $scan_twin $name]] twin_w twin_h
    set scan_area [expr {$scan_area + $twin_w * $twin_h - $area}]
  }
}

# The outline is frozen with the RTL (README, RTL freeze): 683 rows, sized from the routed cell area of the
# first sign-off run at 56%. That block had 1.19 times the area of its scan netlist here (1,693,730 um2 against
# 1,422,613 um2), from buffering, sizing, the clock tree and hold repair. The estimate for this netlist is still
# printed, and the flow stops if it puts the frozen core more than two points of utilization away from 56%,
# which would mean that the RTL or the synthesis has moved.
set growth 1.19
set utilization 0.56
set routed_area [expr {($cell_area + $scan_area) * $growth}]
set width [dict get [floorplan_plan 0.0] width]
set height [expr {$::fp_core_rows * $::fp_row}]
set estimate [expr {($routed_area + $macro_area) / ($width * $height)}]
utl::report "Floorplan: frozen core of $::fp_core_rows rows, [format %.1f%% [expr {100.0 * $estimate}]] once routed by the estimate"
if {abs($estimate - $utilization) > 0.02} {
  utl::error FLW 902 "The estimate of [format %.1f%% [expr {100.0 * $estimate}]] once routed is more than two points from 56% in the frozen core"
}
set plan [floorplan_plan $height]
lassign [dict get $plan c1] c1_low c1_high
lassign [dict get $plan c2] c2_low c2_high

utl::report "Floorplan: cells [format %.0f $cell_area] um2, scan [format %.0f $scan_area] um2, expected once routed [format %.0f $routed_area] um2"
utl::report "Floorplan: macros [format %.0f $macro_area] um2, core [format %.1f $width] x [format %.2f $height] um, aspect [format %.2f [expr {$width / $height}]]"
utl::report "Floorplan: channel C1 [format %.1f [expr {$c1_high - $c1_low}]] um, C2 [format %.1f [expr {$c2_high - $c2_low}]] um"

if {$width / $height > 1.5 || $height / $width > 1.5} {
  utl::error FLW 900 "Core of $width x $height um is beyond 1.5:1"
}
if {$c1_high - $c1_low < 200.0 || $c2_high - $c2_low < 200.0} {
  utl::error FLW 901 "Channels are under 200 um, the macro rows no longer fit this cell area"
}

# The margins are whole sites and rows, so that initialize_floorplan keeps the core as it is.
set margin_x $::fp_margin_x
set margin_y $::fp_margin_y
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
