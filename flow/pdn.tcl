# Power grid: Metal1 rails, Metal5 straps over the macros, TopMetal1 straps over everything

# supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 40.0 -pitch 100.0 -offset 20.0
# Rails join TopMetal1 through narrow via stacks, so that the pads on Metal2 to Metal4 leave most vertical tracks free under the straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# macro grids
# Metal5 straps run only over the macros, where they cross the macros' Metal4 supply pins. In the channels they
# would run parallel to the rails and join nothing, and pdngen cannot connect rails under them.
# The first VDD strap lies over the short VDD! pins beside the pin edge, which MX puts on top. Straps stay
# 55 um clear of the north and south core edges, where the TopMetal1 buses need Metal5 for their jumpers.
foreach {cell orientation offset count} {
  RM_IHPSG13_1P_512x64_c2_bm_bist R0 10.0 3
  RM_IHPSG13_1P_512x64_c2_bm_bist MX 19.34 0
  RM_IHPSG13_1P_1024x64_c2_bm_bist R0 10.0 0
  RM_IHPSG13_1P_1024x64_c2_bm_bist MX 84.46 0
} {
  set grid "[lindex [split $cell _] 3]_$orientation"
  set limit {}
  if {$count > 0} {
    set limit [list -number_of_straps $count]
  }
  define_pdn_grid -macro -name $grid -cells $cell -orient $orientation -grid_over_boundary -halo {0 0 0 0}
  add_pdn_stripe -grid $grid -layer Metal5 -width 2.0 -spacing 18.0 -pitch 40.0 -offset $offset -starts_with POWER {*}$limit
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
