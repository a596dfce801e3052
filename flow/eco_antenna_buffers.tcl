# Antenna repair by buffer, after the diode rounds of the ECO.
#
# A diode only protects the piece of wire that reaches it on the layer being checked or below. When the
# detailed router joins the diode through Metal3, a long Metal2 run on the gate side stays unprotected
# and a further diode round gives the same result. The gate pin that still breaks a ratio therefore gets a
# buffer of its own placed beside it: the long wire then ends on the buffer's input, whose gate area is
# three times that of a small gate's input (sg13g2_buf_8: 0.7254 um2 against 0.2418 um2 at a sg13g2_nor2_1 input), and only a short wire is left at the old gate.

# Gate pins named under a violated ratio in a report of check_antennas, as {instance pin} pairs.
proc eco_antenna_pins {report} {
  set pins {}
  set pin {}
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/([^/\s]+)\s+\(} $line -> inst term]} {
      set pin [list $inst $term]
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq {}} {
        close $in
        utl::error FLW 901 "ECO antenna: a violation in $report names no pin"
      }
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  close $in
  return $pins
}

# Gives every violating gate pin a buffer, routes the changed nets and returns how many buffers it added.
proc eco_antenna_buffers {drt_args} {
  set report $::env(REPORTS_DIR)/eco_antennas_before_buffers.log
  check_antennas -report_file $report
  set pins [eco_antenna_pins $report]
  if {[llength $pins] == 0} {
    utl::report "ECO antenna: no gate pin to buffer"
    return 0
  }
  set block [ord::get_db_block]
  set before [eco_net_snapshot]
  global_route -start_incremental
  set added {}
  foreach pin $pins {
    lassign $pin inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 902 "ECO antenna: no instance $inst_name"
    }
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set um [$block getDbUnitsPerMicron]
    # insert_buffer makes both names unique by appending a number
    insert_buffer -buffer_cell sg13g2_buf_8 \
      -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $term_name"] \
      -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
      -buffer_name eco_antenna_ -net_name eco_antenna_net_
    set buffer NULL
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set buffer [$driver getInst]
      }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "sg13g2_buf_8"} {
      utl::error FLW 903 "ECO antenna: no buffer drives [$inst getName]/$term_name after insert_buffer"
    }
    lappend added $buffer
    utl::report "ECO antenna: [$buffer getName] on [$net getName] drives [$inst getName]/$term_name"
  }
  # Only the new buffers move: every other cell is locked while the legaliser runs, so that the step
  # routes again only the nets that it cut.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  set rerouted [eco_unroute_changed $before]
  utl::report "ECO antenna: $rerouted nets to route again"
  eco_detailed_route $drt_args
  return [llength $pins]
}
