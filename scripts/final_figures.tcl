# Utilization and hold buffer area of a database after the clock tree, against the plan's targets

set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "final figures: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# targets of the plan
set utilization_target 0.56
set utilization_margin 0.02
set hold_limit 0.08

# areas by kind
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set clock_count 0
set clock_counts [dict create]
set fill_count 0
source flow/clock_source.tcl
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  # the resizer names its hold buffers holdN, and the ECO its delay cells eco_hold_N
  if {[regexp {^(hold|eco_hold_)[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  # clock tree: every buffer, inverter and delay cell that drives a clock net
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" &&
      [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
    incr clock_count
    dict incr clock_counts [clock_source [$inst findITerm A]]
  }
}

# A database without a clock tree has had no hold repair, so its hold figure would mean nothing.
if {$clock_count == 0} {
  fail "no clock tree buffers in $database"
}

# every input, the clocks included, on one fixed cell beside its pin through the ECO, and every output on one
# buffer beside its pin
source scripts/port_cells.tcl
puts "input cells [check_input_cells $block {}] inputs checked"
puts "output cells [check_output_cells $block] outputs checked"

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set hold_share [expr {$hold_area / $cell_area}]

puts [format "cell area %.0f um2 without %d fill cells, macros %.0f um2, core %.0f um2" \
  $cell_area $fill_count $macro_area $core_area]
puts [format "utilization %.1f%% (target 56%%)" [expr {100 * $utilization}]]
puts [format "hold buffers %d, %.0f um2, %.2f%% of cell area (limit 8%%)" $hold_count $hold_area [expr {100 * $hold_share}]]
puts "clock tree buffers $clock_count ([join [lmap {clock count} $clock_counts {expr {"$clock $count"}}] {, }])"

# spare cells: inputs on their own tie cells, outputs open, in both channels
set spare_area 0.0
set spare_count 0
set spare_halves [dict create north 0 south 0]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1e6}]
  incr spare_count
  dict incr spare_halves [expr {[[$inst getBBox] yMin] > $middle ? "north" : "south"}]
  set tie [string match *_tie_* [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set driver ""
      if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [[$pin getInst] getName]
          }
        }
      }
      if {![string match spare_*_tie_* $driver]} {
        fail "spare input [$inst getName]/[[$iterm getMTerm] getName] is not on a spare tie cell"
      }
    } elseif {!$tie && $net ne "NULL"} {
      fail "spare output [$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
}
set spare_share [expr {$spare_area / $cell_area}]
puts [format "spare cells %d, %.0f um2, %.2f%% of cell area, %d north and %d south of the middle" $spare_count \
  $spare_area [expr {100 * $spare_share}] [dict get $spare_halves north] [dict get $spare_halves south]]
if {$spare_share < 0.003 || $spare_share > 0.008} {
  fail [format "spare cells take %.2f%% of the cell area, not about 0.5%%" [expr {100 * $spare_share}]]
}
dict for {half count} $spare_halves {
  if {$count == 0} {
    fail "no spare cells in the $half channel"
  }
}

if {abs($utilization - $utilization_target) > $utilization_margin} {
  fail [format "utilization %.1f%% is not within 2 points of 56%%" [expr {100 * $utilization}]]
}
if {$hold_share >= $hold_limit} {
  fail [format "hold buffers take %.2f%% of the cell area, 8%% or more" [expr {100 * $hold_share}]]
}

if {$failures} {
  puts "final figures: $failures failures"
  exit 1
}
puts "final figures: pass"
