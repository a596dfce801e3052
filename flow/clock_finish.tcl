# Early macro branch, the register tree's delay, then timing repair on the built tree

source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] clock_source.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [$block findNet clk]

# trunk to the half roots
# One buffer beside the south half root, on the side of the clk pin, drives both half roots, so that the
# offset's delay cells, which go in front of it, drive a short wire and one input. A delay cell left to drive
# the wire across the middle rows took 1.3 ns at slow. Any tree that the stock builder made on clk above the
# half roots goes.
set roots [lmap side {south north} {$block findInst clock_root_$side}]
set trunk [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_trunk]
$trunk setLocation {*}[[lindex $roots 0] getLocation]
$trunk setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm X] connect $trunk_net
[$trunk findITerm A] connect $clock_net
foreach root $roots {
  set root_input [$root findITerm A]
  $root_input disconnect
  $root_input connect $trunk_net
}
set removed 0
set idle 1
while {$idle} {
  set idle 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {![string match clkbuf_* [$inst getName]] || $output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set idle 1
    }
  }
}
utl::report "Clock: trunk to the half roots, $removed buffers above them removed"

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

# macro branch
# A root at the clk pin feeds a centre buffer, one buffer per macro column and one leaf for the two macros
# of each column and half of the core (four pins a leaf). The branch used to be a root with six leaves on
# long wires, which arrived too late at the fast corner and needed delay cells in the register tree.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set groups [dict create]
foreach iterm $macro_pins {
  set box [[$iterm getInst] getBBox]
  set key [list [$box xMin] [expr {[$box yMin] > $middle}]]
  set pin_box [$iterm getBBox]
  dict lappend groups $key [list $iterm [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
}

proc branch_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# leaves
set columns [dict create]
set index 0
dict for {key members} $groups {
  set place [centre_of [lmap member $members {lindex $member 1}]]
  set leaf [add_cell sg13g2_buf_8 "macro_clock_leaf_$index" {*}$place]
  set leaf_net [branch_net "macro_clock_leaf_$index"]
  [$leaf findITerm X] connect $leaf_net
  foreach member $members {
    [lindex $member 0] connect $leaf_net
  }
  dict lappend columns [lindex $key 0] [list $leaf $place]
  incr index
}

# column buffers
set column_places {}
set column_buffers {}
set column 0
dict for {key leaves} $columns {
  set place [centre_of [lmap leaf $leaves {lindex $leaf 1}]]
  set buffer [add_cell sg13g2_buf_16 "macro_clock_column_$column" {*}$place]
  set column_net [branch_net "macro_clock_column_$column"]
  [$buffer findITerm X] connect $column_net
  foreach leaf $leaves {
    [[lindex $leaf 0] findITerm A] connect $column_net
  }
  lappend column_places $place
  lappend column_buffers $buffer
  incr column
}

# centre and root
set centre [add_cell sg13g2_buf_16 macro_clock_centre {*}[centre_of $column_places]]
set centre_net [branch_net macro_clock_centre]
[$centre findITerm X] connect $centre_net
foreach buffer $column_buffers {
  [$buffer findITerm A] connect $centre_net
}
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [add_cell sg13g2_buf_16 macro_clock_root [$clock_pin xMin] [$clock_pin yMin]]
set root_net [branch_net macro_clock]
[$root findITerm X] connect $root_net
[$centre findITerm A] connect $root_net
[$root findITerm A] connect $clock_net
detailed_placement
utl::report "Clock: macro branch of $column columns and $index leaves for [llength $macro_pins] pins"

# A register that the tree left on a trunk net far from its driver gets a long unbuffered stub (the first
# sign-off run found 281 ps of slew at typical on such a pin, 360 um from its driver). It moves to the output of
# the nearest buffer that the same trunk drives and that has room under the fanout limit of 8, so that it sits
# at the leaf level like the registers around it. With no such buffer nearer than the driver, a buffer of its
# own goes in beside it.
set stray_distance [expr {200 * [[$db getTech] getDbUnitsPerMicron]}]
set strays 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match clkbuf_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend children [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $children] == 0} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$best <= $stray_distance} {
      continue
    }
    set target ""
    foreach child $children {
      set leaf [[$child findITerm X] getNet]
      if {$leaf eq "NULL" || [llength [$leaf getITerms]] > 8} {
        continue
      }
      lassign [$child getLocation] child_x child_y
      set distance [expr {abs($x - $child_x) + abs($y - $child_y)}]
      if {$distance < $best} {
        set best $distance
        set target $leaf
      }
    }
    if {$target eq ""} {
      set buffer [add_cell sg13g2_buf_4 "clock_stray_buffer_$strays" $x $y]
      set target [odb::dbNet_create $block "clock_stray_$strays"]
      $target setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $target
    }
    $iterm disconnect
    $iterm connect $target
    incr strays
  }
}
utl::report "Clock: $strays registers moved from trunk nets to a nearby leaf or a buffer of their own"

# wide rule on the long clock wires
# The trunks, the macro branch and the register tree's upper levels take twice the width and spacing. On the
# macro branch that cut the mean arrival at global route from 1.98 to 1.70 ns at slow. Four times the width on
# the macro branch's three long wires, with the register tree on the default rule, took the registers' mean at
# global route from 3.34 to 2.82 ns at slow with one delay cell less (trial T10), but the router could not
# take the wider wire from a column buffer south across the macro rows: it went round by the east edge, 0.46 ns
# at fast, and the routed offset at fast fell to 0.02 ns. So all long clock wires keep twice the width.
create_ndr -name clock_trunk -width *2 -spacing *2
set wide 0
foreach net [$block getNets] {
  if {[regexp {^(macro_clock.*|clock_input_clk|clock_trunk|clk_delayed_\d+|clock_(south|north)|clock_(south|north|gate_\d+)_([3-9]|\d\d)_\d+)$} \
      [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr wide
  }
}
utl::report "Clock: $wide nets on the wide rule"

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
# offsets hold with a few tens of picoseconds to spare. Each cell starts at the shortest delay gate and is
# sized up only while the offset is still short, because the longest adds 0.7 ns at the slow corner where
# a few tens of picoseconds were missing at the fast one, and every picosecond over the target comes off
# the setup of the paths into the macros.
set offset_target [dict create slow 1.05 fast 0.48]

# The offset is judged on global-route parasitics, which see the layers and the wide rule. Placement
# parasitics put the macro branch's latest pin 0.5 ns later than global route did and called for 2.6 ns of
# delay cells. Each change to the chain is routed again incrementally.
set delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set delays 0
set delay NULL
# The tree stage's environment leaves out the routing layers, which flow/config.mk sets for the later stages.
foreach {name layer} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![info exists ::env($name)]} {
    set ::env($name) $layer
  }
}
source $::env(FASTROUTE_TCL)
global_route -use_cugr
global_route -start_incremental
while 1 {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
  set registers [clock_arrivals $register_pins]
  set macros [clock_arrivals $macro_sta_pins]
  set offsets {}
  dict for {corner values} $registers {
    lappend offsets $corner [format %.3f [expr {[dict get $values mean] - [dict get $macros $corner late]}]]
  }
  set last [expr {$delay eq "NULL" ? "" : " (last [[$delay getMaster] getName])"}]
  utl::report "Clock: macro offset with $delays delay cells$last: $offsets"
  set short 0
  dict for {corner target} $offset_target {
    if {[dict exists $offsets $corner] && [dict get $offsets $corner] < $target} {
      set short 1
    }
  }
  if {!$short} {
    break
  }

  if {$delay ne "NULL"} {
    set size [lsearch $delay_masters [[$delay getMaster] getName]]
    if {$size < [llength $delay_masters] - 1} {
      $delay swapMaster [$db findMaster [lindex $delay_masters [expr {$size + 1}]]]
      continue
    }
  }
  if {$delays >= 6} {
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
  set delay [add_cell [lindex $delay_masters 0] "clock_delay_$delays" [$box xMin] [$box yMin]]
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
global_route -end_incremental -allow_congestion

# clock inputs
# Each clock port drives one buffer beside its pin, so that the chip's driver sees a short wire and one
# input. It goes ahead of everything that the port drove, the macro branch and the delay cells included,
# so the macro offset stays as built.
set clock_inputs {}
foreach {port_name master} {clk sg13g2_buf_16 hclk sg13g2_buf_8 tck sg13g2_buf_8} {
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set master_cell [$db findMaster $master]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master_cell getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master_cell getHeight])}]
  set input [add_cell $master "clock_input_$port_name" $x $y]
  set input_net [branch_net "clock_input_$port_name"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $input_net
  }
  [$input findITerm A] connect $port_net
  [$input findITerm X] connect $input_net
  $input setDoNotTouch 1
  $port_net setDoNotTouch 1
  lappend clock_inputs $input
}

# constraints again, now for the built tree and its delay
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# repair on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
foreach input $clock_inputs {
  $input setPlacementStatus FIRM
  $input setDoNotTouch 0
}
global_connect
foreach input $clock_inputs {
  $input setDoNotTouch 1
}
