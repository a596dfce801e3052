# A fresh global route of the repaired design, then antenna repair, ahead of detailed routing

# Routing again in the same session as the repair counts every wire twice, so it is done here.
source flow/fastroute.tcl
global_route -use_cugr -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt

# A diode that needs a detour may leave overflow in the incremental route. The router's own antenna
# repair after detailed routing takes what is left, so a failure here is reported and not fatal.
if {[catch {repair_antennas -iterations 5} message]} {
  utl::warn FLW 960 "antenna repair after global route stopped: $message"
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
