# Early macro branch, the register tree's delay, then timing repair on the built tree

source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] clock_source.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [$block findNet clk]

set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]
  }
}
set macro_sta_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"]
unset_clock_latency $macro_sta_pins
set_propagated_clock [all_clocks]

proc centre_of {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# macro branch: one leaf for the two macros of each column and half of the core, four pins a leaf
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set groups [dict create]
foreach iterm $macro_pins {
  set box [[$iterm getInst] getBBox]
  set key [list [$box xMin] [expr {[$box yMin] > $middle}]]
  set pin_box [$iterm getBBox]
  dict lappend groups $key [list $iterm [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
}
set leaf_places {}
set index 0
set branch_net [odb::dbNet_create $block macro_clock]
$branch_net setSigType CLOCK
dict for {key members} $groups {
  set place [centre_of [lmap member $members {lindex $member 1}]]
  set leaf [add_cell sg13g2_buf_4 "macro_clock_leaf_$index" {*}$place]
  set leaf_net [odb::dbNet_create $block "macro_clock_$index"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $branch_net
  [$leaf findITerm X] connect $leaf_net
  foreach member $members {
    [lindex $member 0] connect $leaf_net
  }
  lappend leaf_places $place
  incr index
}
# The root goes beside the leaf nearest the middle of the branch, since the middle itself lies in a halo.
lassign [centre_of $leaf_places] middle_x middle_y
set nearest [lindex [lsort -real -index 0 [lmap place $leaf_places {
  list [expr {hypot([lindex $place 0] - $middle_x, [lindex $place 1] - $middle_y)}] $place
}]] 0 1]
set root [add_cell sg13g2_buf_16 macro_clock_root {*}$nearest]
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $branch_net
utl::report "Clock: macro branch of $index leaves for [llength $macro_pins] pins"

# register sinks of clk, the clock gates' registers included
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [clock_source $iterm] eq "clk"} {
    lappend register_pins $pin
  }
}

# The macro pins must see the clock 1.0 ns before the registers at the slow corner and 0.45 ns at the fast
# one. The branch's long wires keep most of their delay at the fast corner while the tree's buffers speed
# up, so the fast corner binds. Delay cells go between the clk port and the register tree until both
# offsets hold with a few tens of picoseconds to spare, since each cell adds 0.8 ns at the slow corner.
set offset_target [dict create slow 1.05 fast 0.48]
set delays 0
while 1 {
  estimate_parasitics -placement
  set registers [clock_arrivals $register_pins]
  set macros [clock_arrivals $macro_sta_pins]
  set offsets {}
  dict for {corner values} $registers {
    lappend offsets $corner [format %.3f [expr {[dict get $values mean] - [dict get $macros $corner late]}]]
  }
  utl::report "Clock: macro offset with $delays delay cells: $offsets"
  set short 0
  dict for {corner target} $offset_target {
    if {[dict exists $offsets $corner] && [dict get $offsets $corner] < $target} {
      set short 1
    }
  }
  if {!$short || $delays >= 6} {
    break
  }

  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
      lappend loads $iterm
    }
  }
  set first [lindex $loads 0]
  set box [[$first getInst] getBBox]
  set delay [add_cell sg13g2_dlygate4sd3_1 "clock_delay_$delays" [$box xMin] [$box yMin]]
  set delayed [odb::dbNet_create $block "clk_delayed_$delays"]
  $delayed setSigType CLOCK
  [$delay findITerm A] connect $clock_net
  [$delay findITerm X] connect $delayed
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  set clock_net $delayed
  incr delays
}

# constraints again, now for the built tree and its delay
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# repair on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
