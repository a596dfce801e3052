# Clock power by part, at the corner and with the activity of sign-off's power run

set kit_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $kit_libs/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit_libs/${macro}_typ_1p20V_25C.lib
}
read_db $::env(CHECK_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
source $::env(POWER_PORTS)
# The activity file keeps its table in the namespace of the tool that wrote it.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set scene [sta::cmd_scene]
set supply 1.2

# clock network, traced from the clock ports
# A cell on a clock net that is neither a register, a macro nor a clock gate passes the clock on, so
# buffers, inverters and the tree builder's dummy loads all count as tree cells.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set clock_nets [dict create]
set tree_cells [dict create]
set sinks [dict create]
set queue {}
foreach clock {clk hclk tck} {
  set net [get_nets $clock]
  dict set clock_nets [get_full_name $net] [list $net $clock]
  lappend queue $net
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set clock [lindex [dict get $clock_nets [get_full_name $net]] 1]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
      dict set sinks $name [list macro $clock $inst]
      continue
    }
    if {[dict exists $registers $name] && ![string match *lgcp* $cell]} {
      dict set sinks $name [list register $clock $inst]
      continue
    }
    if {[string match *lgcp* $cell]} {
      set kind gate
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        continue
      }
    } elseif {[string match *inv* $cell]} {
      set kind inverter
    } else {
      set kind buffer
    }
    if {[dict exists $tree_cells $name]} {
      continue
    }
    set loads 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set next [$output net]
      if {$next eq "NULL"} {
        continue
      }
      incr loads [llength [get_pins -of_objects $next -filter "direction == input"]]
      dict set clock_nets [get_full_name $next] [list $next $clock]
      lappend queue $next
    }
    if {$kind ne "gate" && $loads == 0} {
      set kind dummy
    }
    dict set tree_cells $name [list $kind $clock $inst]
  }
}

# instance power in the workload
proc add {part clock watts} {
  dict incr ::parts_seen $part
  set key [list $part $clock]
  dict set ::parts $key [expr {([dict exists $::parts $key] ? [dict get $::parts $key] : 0.0) + $watts}]
}
set parts [dict create]
set parts_seen [dict create]
set leaf_cells 0
dict for {name entry} $tree_cells {
  lassign $entry kind clock inst
  lassign [sta::instance_power $inst $scene] internal switching leakage
  switch $kind {
    gate { add "clock gates, internal" $clock $internal }
    dummy { add "dummy loads, internal" $clock $internal }
    default {
      set leaf 0
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        foreach load [get_pins -of_objects [$output net] -filter "direction == input"] {
          if {[dict exists $sinks [get_full_name [$load instance]]]} {
            set leaf 1
          }
        }
      }
      if {$leaf} {
        add "leaf buffers and inverters, internal" $clock $internal
        incr leaf_cells
      } else {
        add "upper buffers and inverters, internal" $clock $internal
      }
    }
  }
  add "tree cells and gates, leakage" $clock $leakage
  add "instance sum" $clock [expr {$internal + $switching + $leakage}]
  add "instance switching" $clock $switching
}

# switching power of each clock net, split by capacitance
# A port drives its net from outside the block, so no instance carries that net's switching power.
set check_sum 0.0
dict for {net_name entry} $clock_nets {
  lassign $entry net clock
  set total [$net capacitance $scene max]
  if {$total <= 0} {
    continue
  }
  set wire [$net wire_capacitance $scene max]
  set pins [$net pin_capacitance $scene max]
  set density 0.0
  set driven_by_port 1
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set density [lindex [get_property $pin activity] 0]
      set driven_by_port 0
    }
  }
  set by_kind [dict create]
  set listed 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {$driven_by_port} {
      set density [lindex [get_property $pin activity] 0]
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $tree_cells $name]} {
      set kind [lindex [dict get $tree_cells $name] 0]
      set kind [expr {$kind eq "gate" ? "clock gate pins" : "tree cell input pins"}]
    } elseif {[dict exists $sinks $name]} {
      set kind "[lindex [dict get $sinks $name] 0] clock pins"
    } else {
      set kind "other pins on clock nets"
    }
    set capacitance [get_property [$pin liberty_port] capacitance]
    set before [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0.0}]
    dict set by_kind $kind [expr {$before + $capacitance}]
    set listed [expr {$listed + $capacitance}]
  }
  set watts [expr {0.5 * $total * $supply * $supply * $density}]
  set prefix [expr {$driven_by_port ? "port nets" : "clock nets"}]
  add "$prefix, wire switching" $clock [expr {$watts * $wire / $total}]
  dict for {kind capacitance} $by_kind {
    add "$prefix, $kind switching" $clock [expr {$watts * $pins / $total * $capacitance / $listed}]
  }
  if {!$driven_by_port} {
    set check_sum [expr {$check_sum + $watts}]
  }
}

# instance power with the clocks alone
# Every pin off the clock network keeps its duty but stops toggling, so a register's internal power is
# then its clock pin's alone, and a macro's is what its clock edges cost at the annotated port states.
proc sink_power {label} {
  dict for {name entry} $::sinks {
    lassign $entry kind clock inst
    lassign [sta::instance_power $inst $::scene] internal switching leakage
    add "$kind, internal, $label" $clock $internal
  }
}
sink_power "workload"
# Every activity is read before the first is set, since a read after a change propagates them all again.
set toggling {}
foreach pin [get_pins -hierarchical *] {
  set net [$pin net]
  if {$net ne "NULL" && [dict exists $clock_nets [get_full_name $net]]} {
    continue
  }
  set activity [get_property $pin activity]
  if {[lindex $activity 0] > 0} {
    lappend toggling $pin [lindex $activity 1]
  }
}
foreach {pin duty} $toggling {
  sta::set_power_pin_activity $pin 0 $duty
}
set stopped [expr {[llength $toggling] / 2}]
sink_power "clocks alone"

# report
set clocks {clk hclk tck}
set counts [dict create]
dict for {name entry} $tree_cells {
  dict incr counts "[lindex $entry 0] [lindex $entry 1]"
}
dict for {name entry} $sinks {
  dict incr counts "[lindex $entry 0] [lindex $entry 1]"
}
foreach clock $clocks {
  set line "clock $clock:"
  foreach kind {buffer inverter dummy gate register macro} {
    append line " [expr {[dict exists $counts "$kind $clock"] ? [dict get $counts "$kind $clock"] : 0}] $kind"
  }
  puts $line
}
puts "clock nets [dict size $clock_nets], tree cells and gates [dict size $tree_cells], leaf buffers and inverters $leaf_cells"
puts "pins stopped for the clock-alone run $stopped"
puts ""
puts [format "%-52s %9s %9s %9s %9s" "part (mW)" {*}$clocks all]
foreach part [dict keys $parts_seen] {
  set line [format "%-52s" $part]
  set sum 0.0
  foreach clock $clocks {
    set key [list $part $clock]
    set watts [expr {[dict exists $parts $key] ? [dict get $parts $key] : 0.0}]
    append line [format " %9.3f" [expr {1e3 * $watts}]]
    set sum [expr {$sum + $watts}]
  }
  puts "$line[format " %9.3f" [expr {1e3 * $sum}]]"
}
set switching 0.0
dict for {key watts} $parts {
  if {[lindex $key 0] eq "instance switching"} {
    set switching [expr {$switching + $watts}]
  }
}
puts [format "switching of the clock nets, from 0.5 C V2 f %.3f mW, from the instances %.3f mW" \
  [expr {1e3 * $check_sum}] [expr {1e3 * $switching}]]
