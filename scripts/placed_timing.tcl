# Setup and hold after placement in func at the slow corner, with ideal clocks and the early macro latency of the SDC
set kit_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $kit_libs/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(VIEWS)/*_slow_1p08V_125C.lib] { read_liberty $lib }
read_db $::env(DB)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
puts "placed timing, func, slow corner, ideal clocks"
report_worst_slack -max
report_tns -max
report_worst_slack -min
puts "setup failing endpoints: [sta::endpoint_violation_count max]"
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 3
