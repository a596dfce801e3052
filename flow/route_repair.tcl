# Repair on global-route parasitics

# The stock stage ends each repair with an incremental FastRoute, which stops on the few nets that must
# detour round the middle macro rows (GRT-0116 after 18 minutes of hold repair). Here the incremental
# routes may leave overflow, and the detailed routing stage routes every net again with CUGR first.
source flow/wire_rc.tcl
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing_helper
write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
foreach corner {slow fast} {
  utl::report [format "Repaired at %s: setup %.3f ns (TNS %.2f), hold %.3f ns (TNS %.2f)" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
utl::report "Repaired: endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
