# Timing ECO on the routed block against the sign-off parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/wire_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The cells that an ECO step adds are numbered on from those of an earlier round, so that the names stay new.
proc eco_first_free {prefix} {
  set next 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}(\[0-9\]+)\$" [$inst getName] -> number] && $number >= $next} {
      set next [expr {$number + 1}]
    }
  }
  return $next
}

proc report_corners {label} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    utl::report [format "ECO %s %s: setup %.3f ns, hold %.3f ns" $label $corner $setup $hold]
  }
  utl::report "ECO $label: endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
}

foreach corner {slow fast} {
  read_spef -corner $corner [lindex [glob $::env(ECO_SPEF_DIR)/${corner}_*.spef] 0]
}
# Nets that repair changes lose their extracted parasitics. Left alone the resizer gives them none, so a
# driver on a long wire looks better than it is. With placement as the source they get a Steiner estimate
# on the slow corner's raised wire values, and every other net keeps its extracted values.
est::set_parasitics_src placement
report_corners before

# A clean block is written as it is.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
utl::report "ECO before: $slew_misses slew and $cap_misses capacitance misses"
if {[sta::endpoint_violation_count max] == 0 && [sta::endpoint_violation_count min] == 0
    && $slew_misses == 0 && $cap_misses == 0} {
  utl::report "ECO: nothing to repair"
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# With ECO_HOLD_BOUND=1, what each register pin near the hold margin would lose if its net's new route had
# no coupling capacitance, measured before anything changes (flow/eco_hold_bound.tcl).
if {[info exists ::env(ECO_HOLD_BOUND)] && $::env(ECO_HOLD_BOUND) eq "1"} {
  source flow/eco_hold_bound.tcl
  set eco_hold_losses [eco_hold_bound_losses [expr {$::env(HOLD_SLACK_MARGIN) + 0.1}]]
}

# cells and nets before the change
source flow/eco_nets.tcl
set eco_snapshot_before [eco_net_snapshot]

# Guides for every net, which the incremental route and the resizer's own estimates build on.
# The wires already laid stay in the database and the detailed router keeps them.
source flow/fastroute.tcl
global_route -use_cugr -verbose

# Fillers come out so that repair has room beside the loads.
remove_fillers
global_route -start_incremental
source flow/eco_ports.tcl
# Repair works on the sign-off parasitics, and slew and capacitance repair aims 20% inside the limits, as in
# the flow. (Global routes of the routed block cannot stand in: CUGR leaves some nets short of a pin,
# RSZ-0074.) Long wires that detour round the macros once routed outgrow the drivers that placement chose.
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
source flow/eco_long_wires.tcl
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0 -verbose
source flow/eco_hold_cells.tcl
utl::report "ECO after: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
report_corners repaired

detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

# Nets whose pins changed or moved lose what is left of their wires and are routed again, as are
# the new nets. Repair has already taken the wires off the nets that it cut.
set rerouted [eco_unroute_changed $eco_snapshot_before]
utl::report "ECO: $rerouted nets to route again"

# detailed routing of the changed nets, antenna repair and fill
if {$rerouted > 0} {
  set drt_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
  eco_detailed_route $drt_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    eco_repair_antennas
    eco_detailed_route $drt_args
    incr rounds
  }
  source flow/eco_antenna_buffers.tcl
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    eco_antenna_buffers $drt_args
    incr rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
