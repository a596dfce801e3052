# A fresh global route of the repaired design, then antenna repair, ahead of detailed routing

# Routing again in the same session as the repair counts every wire twice, so it is done here.
global_route -use_cugr -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
grt::set_allow_congestion 1
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
