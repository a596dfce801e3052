# Holds a placed database and the flow settings to the floorplan and scan targets of the plan

set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# targets of the plan
# The frozen outline is sized for 56% once routed (README, RTL freeze). In the first routed block the clock tree
# and the repairs after placement added 2.6 points (56.2% placed, 58.8% routed), so the placed design is held
# within 2 points of 53.4%; the routed figure is held to 56% by the final figures.
set utilization_target 0.534
set utilization_margin 0.02
set halo_target 10.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set chains_target 8
set chain_balance 0.01

# flow settings from flow/config.mk
set settings [dict create]
set config [open flow/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[lsearch -exact $signal_layers [dict get $settings $name]] < 0} {
    fail "$name is [dict get $settings $name], outside Metal1 to Metal5"
  }
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the plan routes signals up to Metal5"
}
foreach halo [dict get $settings MACRO_PLACE_HALO] {
  if {$halo < $halo_target} {
    fail "MACRO_PLACE_HALO of $halo um is under $halo_target um"
  }
}

# outline and utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts "core [microns [$core dx]] x [microns [$core dy]] um, aspect [format %.2f $aspect], utilization [format %.1f [expr {100 * $utilization}]]%"
if {abs($utilization - $utilization_target) > $utilization_margin} {
  fail "utilization [format %.1f [expr {100 * $utilization}]]% is not within 2 points of 53.4% after placement"
}
if {$aspect > 1.5 || $aspect < 1 / 1.5} {
  fail "core aspect [format %.2f $aspect] is beyond 1.5:1"
}

# macros: placed, R0 or MX on the site grid, inside the core, apart by two halos
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($halo_target * $dbu)}]
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, the plan has 12"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is [$inst getOrient], the plan allows R0 and MX"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    fail "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) is off the site grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set dx [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set dy [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {$dx < 2 * $halo && $dy < 2 * $halo} {
      fail "macros $name and [$other getName] are closer than two halos"
    }
  }
}

# orientation by row: every A bank R0 and every B bank MX, so that their pins face a channel
foreach inst $macros {
  set name [$inst getName]
  set expected ""
  if {[regexp {^u_llr_a[0-3][./]} $name]} {
    set expected R0
  } elseif {[regexp {^u_llr_b[0-3][./]} $name]} {
    set expected MX
  }
  if {$expected ne "" && [$inst getOrient] ne $expected} {
    fail "macro $name is [$inst getOrient], its row is $expected so that its pins face a channel"
  }
}

# keep-out: no cell within a halo of a macro
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    fail "cell [$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie within macro halos"
}

# pin sides, and the output pins at the height of C1
set die [$block getDieArea]
set c1_low 0
set c1_high [$die yMax]
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {^u_llr_b[0-2][./]} $name]} {
    set c1_low [expr {max($c1_low, [[$inst getBBox] yMax])}]
  } elseif {[regexp {^u_llr_a[0-2][./]} $name]} {
    set c1_high [expr {min($c1_high, [[$inst getBBox] yMin])}]
  }
}
set sides {
  west  {tag_valid* tag_time* clk rst_n}
  east  {out_*}
  south {ahb_* hclk jtag_* tck trst_n scan_*}
}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[lsearch -exact $signal_layers $layer] < 0} {
    fail "pin $name is on $layer"
  }
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {$side ne $expected} {
    fail "pin $name is on the $side edge, the plan puts it on the $expected edge"
  }
  if {$expected eq "east" && ([$box yMin] < $c1_low || [$box yMax] > $c1_high)} {
    fail "pin $name at y [microns [$box yMin]] is outside C1 ([microns $c1_low] to [microns $c1_high])"
  }
}

# supply pins on their nets
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr loose
      if {$loose <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 5} {
  fail "[expr {$loose - 5}] more supply pins are not on a supply net"
}

# each supply net one connected grid, fed from its bus pins
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "grid of $net_name: $message"
  }
}

# data inputs: one fixed cell each, within 50 um of the pin (the clock inputs get theirs with the tree);
# outputs: one buffer each, within 50 um of the pin
source scripts/port_cells.tcl
check_input_cells $block {clk hclk tck}
check_output_cells $block

# scan: every flop but the TAP's tck flops and the spare flops
source flow/clock_source.tcl
set plain 0
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match sg13g2_df* $master]} {
    if {[string match u_tap.* [$inst getName]] && [clock_source [$inst findITerm CLK]] eq "tck"} {
      continue
    }
    incr plain
    if {$plain <= 5} {
      fail "flop [$inst getName] is $master, not a scan flop"
    }
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  }
}
if {$plain > 5} {
  fail "[expr {$plain - 5}] more flops are not scan flops"
}

# Each chain is walked back from its scan_out pin, through Q to SCD and through the data input of
# buffers and lockup latches, to the scan_in pin of the same number.
set lengths {}
set chains 0
for {set chain 0} {$chain < $chains_target} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set lockups 0
  set last ""
  set seen [dict create]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [dict exists $seen [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr length
      if {$last eq ""} {
        set last [$inst getName]
      }
      set clock [clock_source [$inst findITerm CLK]]
      if {[lindex $clocks end] ne $clock} {
        lappend clocks $clock
      }
      set net [[$inst findITerm SCD] getNet]
    } else {
      if {[string match sg13g2_dllrq* $master]} {
        incr lockups
      }
      set next "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A D}} {
          set next [$iterm getNet]
        }
      }
      set net $next
    }
  }
  lappend lengths $length

  set start ""
  if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
    set start [[lindex [$net getBTerms] 0] getName]
  }
  if {$length == 0 || $start ne "scan_in\[$chain\]"} {
    fail "scan_out\[$chain\] does not lead back through scan flops to scan_in\[$chain\]"
    continue
  }
  incr chains
  if {[llength $clocks] > 2} {
    fail "chain $chain changes clock [expr {[llength $clocks] - 1}] times ([join [lreverse $clocks] { to }])"
  }
  if {$lockups != [llength $clocks] - 1} {
    fail "chain $chain has $lockups lockup latches for [expr {[llength $clocks] - 1}] clock changes"
  }
  if {[string match *.meta\$* $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
}

puts "scan chains: $chains, lengths $lengths"
if {$chains != $chains_target} {
  fail "$chains scan chains run from scan_in to scan_out, the plan has $chains_target"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$shortest == 0 || ($longest - $shortest) > $chain_balance * $longest} {
  fail "chains of $shortest to $longest flops are not within 1% of each other"
}
if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
  fail "the chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
