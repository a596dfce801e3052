# Setup and hold at one corner, with the worst paths

set corner $::env(CLOCK_CORNER)
set kit_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit_libs/$cell_lib.lib
foreach lib [glob $::env(CHECK_VIEWS)/*_$macro_corner.lib] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]

# A database keeps no global routes, so wires are drawn straight from placement here. Timing after
# global route is read from the repair step's own log, and after routing from sign-off.
estimate_parasitics -placement
puts "parasitics from placement"

puts "timing at $corner"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "endpoints failing: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
