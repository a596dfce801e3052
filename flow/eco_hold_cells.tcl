# Hold repair on the sign-off parasitics

# The resizer's own hold repair re-estimates every net that it tries a move on, also when it takes the move
# back, so it judges the paths it has looked at by Steiner estimates rather than by the extraction. On the
# ECO of build/flow8 it saw u_outer.arriving[19] to the outer window's contents[1] at +0.050 ns with no
# change made, where sign-off's extraction gave -0.027 ns. Here each endpoint under the hold margin gets one
# delay cell in front of its pin, the smallest of the list that brings it to the margin without a setup miss.
# Only the nets beside the new cell are estimated; every other net keeps its extracted values.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc pin_slack {pin side} {
  set pin [get_pins $pin]
  expr {min([get_property $pin slack_${side}_rise], [get_property $pin slack_${side}_fall])}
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

set endpoints [hold_endpoints $hold_margin]
utl::report "ECO hold: [llength $endpoints] endpoints under the $hold_margin ns margin on the extracted parasitics"
set block [ord::get_db_block]
set hold_count 0
set short 0
foreach pin $endpoints {
  # A cell in front of another load of the same net can already have brought this one to the margin.
  set hold_before [pin_slack $pin min]
  if {$hold_before >= $hold_margin} {
    continue
  }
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

  # the next cell of the list while the hold slack is short and setup still has room
  set chosen [lindex $hold_cells 0]
  foreach cell [lrange $hold_cells 1 end] {
    if {[pin_slack $pin min] >= $hold_margin} {
      break
    }
    replace_cell $inst $cell
    if {[pin_slack $pin max] < 0} {
      replace_cell $inst $chosen
      break
    }
    set chosen $cell
  }
  set hold_after [pin_slack $pin min]
  if {$hold_after < $hold_margin} {
    incr short
  }
  utl::report [format "ECO hold: %s %s, hold %.3f to %.3f ns, setup %.3f to %.3f ns" $pin $chosen \
    $hold_before $hold_after $setup_before [pin_slack $pin max]]
}
utl::report "ECO hold: $hold_count delay cells, $short endpoints still under the margin"
if {$short > 0} {
  utl::warn FLW 907 "ECO hold: $short endpoints stay under the $hold_margin ns margin."
}
