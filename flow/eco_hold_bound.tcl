# Hold bound of the timing ECO for nets that it cuts (ECO_HOLD_BOUND=1)
#
# A net in front of a new hold cell is routed again, and the new route need not run beside the wires that
# the old one did. In the trial rounds of the release run of commit f1b3d46 the coupling capacitance of
# u_outer.arriving[8] fell from 37.4 to 19.5 fF that way, and that of net36658 from 53.1 to 9.2 fF, while
# their capacitance to ground stayed within 3 fF; their endpoints came out 17 to 33 ps under the ECO's
# expectation. The ECO can't know the neighbours of a route that it has not made, so each net that may get
# a cell is timed once more without its coupling capacitance, which bounds what its new route can lose.
#
# eco_hold_bound_losses runs before the ECO changes anything, since reading a SPEF file replaces every
# net's parasitics: the whole fast extraction is read again with the coupling of the chosen nets left out,
# then read once more as it is. It returns, for every register data pin on the net of an endpoint within
# `window` ns of hold slack at fast, how much slack the pin loses that way (0 where it gains). The
# difference of two slacks at one pin keeps whatever offset the ECO later adds to the launch of a port path.

proc eco_pin_hold_slack {pin} {
  return [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
}

proc eco_hold_bound_losses {window} {
  set work $::env(RESULTS_DIR)/eco_hold_bound
  file mkdir $work
  set register_pins [dict create]
  foreach pin [all_registers -data_pins] {
    dict set register_pins [get_full_name $pin] 1
  }
  set nets [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $window -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port] && [dict exists $register_pins [get_full_name $end]]} {
      set net [get_nets -of_objects $end]
      dict set nets [get_full_name $net] $net
    }
  }
  set loads [dict create]
  dict for {name net} $nets {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {[dict exists $register_pins $load_name]} {
        dict set loads $load_name [eco_pin_hold_slack $load]
      }
    }
  }
  set losses [dict create]
  if {[dict size $nets] == 0} {
    return $losses
  }

  set list_file [open $work/nets.txt w]
  puts $list_file [join [dict keys $nets] \n]
  close $list_file
  set spef [lindex [glob $::env(ECO_SPEF_DIR)/fast_*.spef] 0]
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  if {[catch {exec $python flow/eco_spef_nets.py $spef $work/nets.txt $work/fast_uncoupled.spef} output]} {
    utl::error FLW 914 "ECO hold bound: the nets could not be uncoupled in $spef: $output"
  }
  foreach line [split $output \n] {
    if {[regexp {^MISSING (.*)$} $line -> name]} {
      utl::error FLW 915 "ECO hold bound: $name is not in $spef."
    }
  }

  set worst_before [sta::worst_slack -min -corner fast]
  read_spef -corner fast $work/fast_uncoupled.spef
  set uncoupled [dict create]
  dict for {load slack} $loads {
    dict set uncoupled $load [eco_pin_hold_slack [get_pins $load]]
  }
  read_spef -corner fast $spef
  set worst_after [sta::worst_slack -min -corner fast]
  if {abs($worst_after - $worst_before) > 0.0001} {
    utl::error FLW 916 [format "ECO hold bound: worst hold at fast reads %.4f ns after the extraction was read again, %.4f ns before." \
      $worst_after $worst_before]
  }
  set largest 0.0
  dict for {load slack} $loads {
    set again [eco_pin_hold_slack [get_pins $load]]
    if {abs($again - $slack) > 0.0001} {
      utl::error FLW 917 [format "ECO hold bound: %s reads %.4f ns after the extraction was read again, %.4f ns before." \
        $load $again $slack]
    }
    set loss [expr {max(0.0, $slack - [dict get $uncoupled $load])}]
    dict set losses $load $loss
    set largest [expr {max($largest, $loss)}]
  }
  utl::report [format "ECO hold bound: %d nets within %.3f ns, %d register pins on them, largest loss %.4f ns without coupling" \
    [dict size $nets] $window [dict size $losses] $largest]
  return $losses
}
