# Setup and hold at one corner, with the worst paths

source scripts/corner_views.tcl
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
