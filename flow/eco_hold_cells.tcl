# Hold repair on the sign-off parasitics

# The resizer's own hold repair re-estimates every net that it tries a move on, also when it takes the move
# back, so it judges the paths it has looked at by Steiner estimates rather than by the extraction. On the
# ECO of build/flow8 it saw u_outer.arriving[19] to the outer window's contents[1] at +0.050 ns with no
# change made, where sign-off's extraction gave -0.027 ns. Here each endpoint under the hold margin on the
# extraction gets one delay cell in front of its pin, the smallest of the list whose own delay at the fast
# corner brings the extracted slack to the margin without a setup miss.
#
# The slack after the change is not read from the timer: the net that fed the endpoint now ends on the new
# cell and carries a Steiner estimate, which at the fast corner comes out slower than the extraction of a
# short net. In the second round of build/flow8 three endpoints on u_outer.arriving[19] read +0.059 to
# +0.073 ns that way once a cell sat in front of a fourth, and sign-off then gave them -0.021 to -0.004 ns.
# The cell only takes the endpoint's place on that net, so the extracted slack plus the cell's delay is
# the figure to judge by, and the short wire after the cell, left out, only adds to it.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc pin_slack {pin side} {
  set pin [get_pins $pin]
  expr {min([get_property $pin slack_${side}_rise], [get_property $pin slack_${side}_fall])}
}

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

proc hold_endpoints {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin ni $ends} {
      lappend ends $pin
    }
  }
  return $ends
}

# slacks on the extraction, read before any cell goes in
set endpoints [hold_endpoints $hold_margin]
set extracted [dict create]
foreach pin $endpoints {
  dict set extracted $pin [pin_slack $pin min]
}
utl::report "ECO hold: [llength $endpoints] endpoints under the $hold_margin ns margin on the extracted parasitics"
set block [ord::get_db_block]
set hold_count 0
set short 0
foreach pin $endpoints {
  set hold_before [dict get $extracted $pin]
  set setup_before [pin_slack $pin max]
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set box [[$iterm getInst] getBBox]
  set made [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $pin] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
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
  foreach cell [lrange $hold_cells 1 end] {
    if {$hold_before + [cell_delay $made_name] >= $hold_margin} {
      break
    }
    replace_cell [get_cells $made_name] $cell
    if {[pin_slack $pin max] < 0} {
      replace_cell [get_cells $made_name] $chosen
      break
    }
    set chosen $cell
  }
  set delay [cell_delay $made_name]
  set hold_after [expr {$hold_before + $delay}]
  if {$hold_after < $hold_margin} {
    incr short
  }
  utl::report [format "ECO hold: %s %s of %.3f ns, hold %.3f to %.3f ns, setup %.3f to %.3f ns" $pin $chosen \
    $delay $hold_before $hold_after $setup_before [pin_slack $pin max]]
}
utl::report "ECO hold: $hold_count delay cells, $short endpoints still under the margin"
if {$short > 0} {
  utl::warn FLW 907 "ECO hold: $short endpoints stay under the $hold_margin ns margin."
}
