# Scan chains stitched by placement after global placement

source [file join [file dirname [info script]] clock_source.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set chain_count 8

# scan flops by clock
set domains [dict create clk {} hclk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$clock', the chains take clk and hclk"
  }
  dict lappend domains $clock $inst
  dict set clock_of $inst $clock
}
set clk_flops [dict get $domains clk]
set hclk_flops [dict get $domains hclk]
set total [expr {[llength $clk_flops] + [llength $hclk_flops]}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_by_x {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Each stretch is walked up its left half and down its right half in bands of two rows, snaking across
# each band, so that the chain comes back to the south edge where the scan pins are.
proc walk_order {flops} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set band [expr {round(7.56 * $dbu)}]
  set flops [sort_by_x $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {up down} {
    set keyed {}
    foreach inst $part {
      lassign [centre $inst] x y
      set row [expr {$y / $band}]
      if {$direction eq "down"} {
        set row [expr {-$row}]
      }
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# A synchronizer's first stage may not end a chain or a chain's clk part, since its output
# would then leave the synchronizer for a port or a latch.
proc end_clear {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *.meta\$* [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 941 "A chain segment holds only synchronizer first stages"
  }
  set flop [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $flop
  return $order
}

# chain lengths within one flop of each other
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# The clk flops fill the chains in order of x and the hclk flops follow, so only one chain changes
# clock. The clk order runs towards the hclk flops, which puts that chain beside them.
set hclk_x 0
foreach inst $hclk_flops {
  set hclk_x [expr {$hclk_x + [lindex [centre $inst] 0]}]
}
set hclk_x [expr {$hclk_x / max(1, [llength $hclk_flops])}]
set clk_sorted [sort_by_x $clk_flops]
set die [$block getDieArea]
if {$hclk_x < ([$die xMin] + [$die xMax]) / 2} {
  set clk_sorted [lreverse $clk_sorted]
}
set sequence [concat $clk_sorted [sort_by_x $hclk_flops]]

set chains {}
set start 0
foreach length $lengths {
  set members [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
  # In the chain that changes clock the hclk part comes first, so that every chain ends on a clk flop and
  # scan_out is launched by the clock its budget is taken from.
  set segments {}
  foreach clock {hclk clk} {
    set part {}
    foreach inst $members {
      if {[dict get $clock_of $inst] eq $clock} {
        lappend part $inst
      }
    }
    if {[llength $part] > 0} {
      lappend segments [end_clear [walk_order $part]]
    }
  }
  lappend chains $segments
}

# cells for the chain ends
set buffer [$db findMaster sg13g2_buf_1]
set out_gate [$db findMaster sg13g2_and2_1]
set latch [$db findMaster sg13g2_dllrq_1]
set tie_high [$db findMaster sg13g2_tiehi]

# scan_out is gated by test_mode, so that it stays low outside test mode as the interface promises
set test_mode_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_tap.test_mode*}]
if {[llength $test_mode_flops] != 1} {
  utl::error FLW 943 "expected one test_mode flop in the TAP, found [llength $test_mode_flops]"
}
set test_mode_net [[[$block findInst [lindex $test_mode_flops 0]] findITerm Q] getNet]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set edge_y [expr {[[$block getCoreArea] yMin] + round(2 * $dbu)}]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segments [lindex $chains $chain]

  # scan_in through its own port buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm X] connect $previous
  place_at $in_buffer [$pin_box xMin] $edge_y

  foreach segment $segments index {0 1} {
    if {$segment eq ""} {
      continue
    }

    # Lockup latch between the hclk and clk parts, open while hclk is low, so that the clk flop
    # takes the value from before the hclk edge.
    if {$index == 1} {
      set last_flop [lindex $segments 0 end]
      lassign [centre $last_flop] x y
      set lockup [odb::dbInst_create $block $latch "scan_lockup_$chain"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_high "scan_lockup_tie_$chain"]
      set tie_net [odb::dbNet_create $block "scan_lockup_reset_$chain"]
      [$tie findITerm L_HI] connect $tie_net
      [$lockup findITerm RESET_B] connect $tie_net
      set previous [output_net $lockup Q]
      place_at $lockup $x $y
      place_at $tie $x $y
      incr lockups
    }

    foreach inst $segment {
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $inst Q]
    }
  }

  # scan_out from a gate and a port buffer in place of the RTL's tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tielo [[$tie getMaster] getName]]} {
      utl::error FLW 942 "scan_out\[$chain\] is driven by [$tie getName], not by the RTL's tie"
    }
    $iterm disconnect
    if {[[$tie findITerm L_LO] getNet] eq "NULL"} {
      odb::dbInst_destroy $tie
    }
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set gate [odb::dbInst_create $block $out_gate "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $gated
  [$out_buffer findITerm X] connect $out_net
  place_at $gate [$pin_box xMin] $edge_y
  place_at $out_buffer [$pin_box xMin] $edge_y

  set parts {}
  set length 0
  foreach segment $segments {
    lappend parts "[llength $segment] [dict get $clock_of [lindex $segment 0]]"
    incr length [llength $segment]
  }
  utl::report "Scan chain $chain: $length flops ([join $parts {, }])"
}
utl::report "Scan: $total flops in $chain_count chains, $lockups lockup latches"
