# Hold repair on the sign-off parasitics

# The resizer's own hold repair re-estimates every net that it tries a move on, also when it takes the move
# back, so it judges the paths it has looked at by Steiner estimates rather than by the extraction. On the
# ECO of build/flow8 it saw u_outer.arriving[19] to the outer window's contents[1] at +0.050 ns with no
# change made, where sign-off's extraction gave -0.027 ns. Here each endpoint under the hold margin on the
# extraction gets one delay cell in front of its pin, the smallest of the list that brings the slack to the
# margin without a setup miss.
#
# The slack after the change is not read from the timer as it stands: the net that fed the endpoint now ends
# on the new cell and carries a Steiner estimate, which at the fast corner comes out slower than the
# extraction of a short net. In the second round of build/flow8 three endpoints on u_outer.arriving[19] read
# +0.059 to +0.073 ns that way once a cell sat in front of a fourth, and sign-off then gave them -0.021 to
# -0.004 ns. The extracted slack is taken instead, plus what the timer gives for the new stage alone (the
# cell, its short output wire, and the change of the pin's hold time with the sharper slew).
#
# The port delays of the SDC that the ECO reads name the register that was nearest the mean clock arrival
# when the clock tree was built (u_inner.apriori_delay[39] for clk). Sign-off picks that register again in
# each session, at one corner, and on the release run's eco extraction the old one's clock came 0.050 ns later
# at fast than the new one's. Every path from scan_in therefore read 0.050 ns more hold slack here than at
# sign-off, and the second round left scan_in[5] into u_regs.u_config_receive.data_out[122] at +0.058 ns
# where sign-off gave +0.008 ns. Paths from input ports are judged with their launch moved to the register
# nearest the mean, at fast for hold and at slow for setup.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set block [ord::get_db_block]

# the shortest delay of a cell from A to X, over both edges and all corners
proc cell_delay {name} {
  set delays {}
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]] {
    lappend delays [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
  }
  if {[llength $delays] == 0} {
    utl::error FLW 909 "ECO hold: no timing arc from A to X on $name."
  }
  return [tcl::mathfunc::min {*}$delays]
}

# earliest (min) or latest (max) arrival of one edge at a pin, over the corners
proc pin_arrival {pin edge side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] $edge $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# reference pins of the port delays
set sdc_file [open $::env(ECO_SOURCE)/6_final.sdc]
set references [dict create]
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
      $line -> direction clock pin]} {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      utl::error FLW 910 "ECO hold: port delays of $clock name two reference pins."
    }
    dict set references $clock $pin
  }
}
close $sdc_file

# Launch offset of each clock's port paths: the reference pin's clock arrival less that of the register
# nearest the mean, as sign-off chooses it, at fast (min) and at slow (max).
set launch_offset [dict create]
dict for {clock reference} $references {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      lappend registers [get_full_name $pin]
    }
  }
  foreach side {min max} {
    set arrivals [dict create]
    foreach pin $registers {
      set arrival [pin_arrival $pin rise $side]
      if {$arrival ne ""} {
        dict set arrivals $pin $arrival
      }
    }
    if {[dict size $arrivals] == 0} {
      utl::error FLW 911 "ECO hold: no register of $clock has a clock arrival."
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set nearest ""
    dict for {pin arrival} $arrivals {
      if {$nearest eq "" || abs($arrival - $mean) < abs([dict get $arrivals $nearest] - $mean)} {
        set nearest $pin
      }
    }
    set offset [expr {[pin_arrival $reference rise $side] - [dict get $arrivals $nearest]}]
    dict set launch_offset $clock $side $offset
    utl::report [format "ECO hold: ports of %s launch %+.4f ns (%s) from %s, nearest the mean %.4f ns, to %s" \
      $clock $offset $side $reference $mean $nearest]
  }
}

# worst slack at a pin, with the paths from input ports launched where sign-off launches them
proc judged_slack {pin side} {
  global launch_offset
  set slack 1e30
  foreach path [find_timing_paths -to [get_pins $pin] -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
    set value [get_property $path slack]
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      set clock [get_property $path startpoint_clock]
      if {$clock ne "" && [dict exists $launch_offset [get_full_name $clock] $side]} {
        set offset [dict get $launch_offset [get_full_name $clock] $side]
        set value [expr {$side eq "min" ? $value - $offset : $value + $offset}]
      }
    }
    set slack [expr {min($slack, $value)}]
  }
  return $slack
}

# arrival, required time and slew of each edge at a pin, for the hold check
proc hold_times {pin} {
  set times [dict create]
  foreach edge {rise fall} {
    set arrival [pin_arrival $pin $edge min]
    set slack [get_property [get_pins $pin] slack_min_$edge]
    if {$arrival ne "" && $slack < 1e29} {
      dict set times $edge [list $arrival [expr {$arrival - $slack}] [get_property [get_pins $pin] slew_min_$edge]]
    }
  }
  return $times
}

# What the new stage adds to the hold slack at the pin: from the cell's input to the pin, less the change of
# the required time. The wire in front of the cell is taken as the extracted one, and so is the slew that it
# brings to the cell. The Steiner estimate of that net gives long nets far slower edges than the extraction
# (0.243 against 0.154 ns at u_inner.apriori_delay[72] in the release run's second round), and the cell's
# delay grew with it by up to 0.015 ns, so the extracted slew is assigned to the cell's input while the stage
# is timed and taken off again.
proc stage_gain {pin cell before} {
  foreach edge [dict keys $before] {
    set_assigned_transition -$edge -min -corner fast [lindex [dict get $before $edge] 2] [get_pins $cell/A]
  }
  set gain 1e30
  set after [hold_times $pin]
  foreach edge [dict keys $before] {
    set input [pin_arrival $cell/A $edge min]
    if {![dict exists $after $edge] || $input eq ""} {
      continue
    }
    lassign [dict get $before $edge] arrival_before required_before
    lassign [dict get $after $edge] arrival_after required_after
    set gain [expr {min($gain, ($arrival_after - $input) - ($required_after - $required_before))}]
  }
  sta::remove_delay_slew_annotations
  if {$gain >= 1e29} {
    utl::error FLW 912 "ECO hold: no hold check at $pin once $cell is in front of it."
  }
  return $gain
}

# every endpoint under the margin as sign-off would launch it, worst first
set register_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set widest 0.0
dict for {clock sides} $launch_offset {
  set widest [expr {max($widest, [dict get $sides min])}]
}
# The path ends of one search go stale with the next, so the names are taken first.
set candidates {}
set port_ends 0
foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin + $widest}] -group_path_count 100000 \
    -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    incr port_ends
  } else {
    lappend candidates [get_full_name $end]
  }
}
set ranked {}
foreach pin [lsort -unique $candidates] {
  set slack [judged_slack $pin min]
  if {$slack < $hold_margin} {
    lappend ranked [list $slack $pin]
  }
}
if {$port_ends > 0} {
  utl::warn FLW 913 "ECO hold: $port_ends output ports near the margin get no delay cell."
}
set endpoints {}
set extracted [dict create]
foreach entry [lsort -real -index 0 $ranked] {
  lassign $entry slack pin
  lappend endpoints $pin
  dict set extracted $pin $slack
}
utl::report "ECO hold: [llength $endpoints] endpoints under the $hold_margin ns margin on the extracted parasitics"

# With ECO_HOLD_BOUND=1 every register pin on a net that gets a cell is judged by the extraction less what it
# would lose if the net's new route had no coupling capacitance (flow/eco_hold_bound.tcl), and a pin that the
# bound puts under the margin gets a cell of its own. Nets that an earlier step changed carry an estimate
# rather than the extraction, and their pins keep it.
set raw $extracted
set losses [dict create]
if {[info exists eco_hold_losses]} {
  set changed 0
  dict for {pin loss} $eco_hold_losses {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq "" || [eco_net_changed $eco_snapshot_before [[sta::sta_to_db_pin $sta_pin] getNet]]} {
      incr changed
    } else {
      dict set losses $pin $loss
    }
  }
  set unbounded 0
  foreach pin $endpoints {
    if {![dict exists $losses $pin]} {
      incr unbounded
    }
  }
  set cut_nets [dict create]
  foreach pin $endpoints {
    dict set cut_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
  }
  set added 0
  dict for {pin loss} $losses {
    if {![dict exists $cut_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]]} {
      continue
    }
    if {![dict exists $raw $pin]} {
      set slack [judged_slack $pin min]
      if {$slack - $loss >= $hold_margin} {
        continue
      }
      dict set raw $pin $slack
      incr added
    }
    dict set extracted $pin [expr {[dict get $raw $pin] - $loss}]
  }
  set endpoints [lmap entry [lsort -real -index 0 [lmap {pin slack} $extracted {list $slack $pin}]] {lindex $entry 1}]
  utl::report "ECO hold bound: $changed pins on nets changed by an earlier step, $unbounded endpoints without a bound"
  utl::report "ECO hold bound: $added more endpoints under the margin, [llength $endpoints] in all"
}
proc bound_loss {losses pin} {
  return [expr {[dict exists $losses $pin] ? [dict get $losses $pin] : 0.0}]
}

set hold_count 0
set short 0
set expected [dict create]
set neighbours [dict create]
foreach pin $endpoints {
  set hold_before [dict get $extracted $pin]
  set setup_before [judged_slack $pin max]
  set times_before [hold_times $pin]

  # The other endpoints on the net keep their extracted slack, and the next extraction shows what the
  # new route of the net did to them.
  set net [get_nets -of_objects [get_pins $pin]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {$name ne $pin && [dict exists $register_pins $name] && ![dict exists $neighbours $name]} {
      set slack [judged_slack $name min]
      dict set neighbours $name [list $slack [expr {$slack - [bound_loss $losses $name]}]]
    }
  }

  # The cell goes at the pin itself. At the corner of the load's outline, as before, a macro pin's cell went
  # to the macro's far corner: in the first try of the b32b6a3 build the cells in front of macro 3's A_DIN
  # pins, whose pins lie on its top edge, were placed at its lower left, 340 to 530 um away, and the long
  # wires they drove gave those pins slews of up to 1.8 ns at slow.
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set box [$iterm getBBox]
  set made [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $pin] \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name eco_hold_ -net_name eco_hold_net_]
  if {[catch {get_full_name $made} made_name]} {
    utl::error FLW 906 "ECO hold: the cell in front of $pin was not made ($made)."
  }
  # The resizer numbers the names, and the hold buffer figures count the cells by them.
  set inst [$block findInst $made_name]
  if {$inst eq "NULL" || ![regexp {^eco_hold_[0-9]+$} $made_name]} {
    utl::error FLW 906 "ECO hold: the cell in front of $pin came out as $made_name."
  }
  incr hold_count

  # the next cell of the list while the slack is short and setup still has room
  set chosen [lindex $hold_cells 0]
  set gain [stage_gain $pin $made_name $times_before]
  foreach cell [lrange $hold_cells 1 end] {
    if {$hold_before + $gain >= $hold_margin} {
      break
    }
    replace_cell [get_cells $made_name] $cell
    if {[judged_slack $pin max] < 0} {
      replace_cell [get_cells $made_name] $chosen
      break
    }
    set chosen $cell
    set gain [stage_gain $pin $made_name $times_before]
  }
  set gain [stage_gain $pin $made_name $times_before]
  set hold_after [expr {$hold_before + $gain}]
  if {$hold_after < $hold_margin} {
    incr short
  }
  dict set expected $pin [list $chosen [dict get $raw $pin] $hold_after]
  utl::report [format "ECO hold: %s %s of %.3f ns, stage %.3f ns, hold %.3f to %.3f ns, setup %.3f to %.3f ns" $pin \
    $chosen [cell_delay $made_name] $gain $hold_before $hold_after $setup_before [judged_slack $pin max]]
}
utl::report "ECO hold: $hold_count delay cells, $short endpoints still under the margin"
if {$short > 0} {
  utl::warn FLW 907 "ECO hold: $short endpoints stay under the $hold_margin ns margin."
}

# expected slacks for the comparison with the next extraction (scripts/eco_hold_compare.py)
set table [open $::env(RESULTS_DIR)/eco_hold_expected.tsv w]
puts $table "# generated by flow/eco_hold_cells.tcl in the ECO round that wrote this folder; hold at fast in ns"
puts $table "endpoint\trole\tcell\textracted\texpected"
dict for {pin entry} $expected {
  lassign $entry cell before after
  puts $table [format "%s\tcell\t%s\t%.4f\t%.4f" $pin $cell $before $after]
}
dict for {pin slacks} $neighbours {
  if {![dict exists $expected $pin]} {
    lassign $slacks slack bounded
    puts $table [format "%s\tnet\t-\t%.4f\t%.4f" $pin $slack $bounded]
  }
}
close $table
utl::report "ECO hold: expected slacks of [dict size $expected] endpoints and their neighbours in eco_hold_expected.tsv"
