# Clock tree structure by branch, with insertion delay at one corner

source flow/clock_arrivals.tcl

source scripts/corner_views.tcl
set_propagated_clock [all_clocks]
read_spef [glob $::env(CLOCK_SPEF_DIR)/${corner}_*.spef]

# Routed length by layer, from the centre lines of the wire's segments (vias left out).
proc wire_by_layer {net} {
  set lengths {}
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer ""
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op <= 3} {
      set previous {}
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths $layer $length
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

proc branch_of_cell {name cell inherited} {
  if {$name eq "macro_clock_root"} {
    return "macro branch"
  }
  if {[regexp {^clock_root_(south|north)$} $name -> side]} {
    return "$side half"
  }
  if {[string match *lgcp* $cell]} {
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} family
    regsub {\.u_gate\.u_cell|\.u_cell} $family {} family
    return "$inherited gate $family"
  }
  return $inherited
}

# tree, traced from each clock port
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set cells [dict create]
set net_branch [dict create]
set queue {}
foreach clock {clk hclk tck} {
  set net [get_nets $clock]
  dict set net_branch [get_full_name $net] [list [expr {$clock eq "clk" ? "clk trunk" : $clock}] 0]
  lappend queue $net
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  lassign [dict get $net_branch [get_full_name $net]] branch level
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[string match RM_IHPSG13_* $cell] || ([dict exists $registers $name] && ![string match *lgcp* $cell])} {
      continue
    }
    if {[string match *lgcp* $cell] && [get_property $pin lib_pin_name] ne "CLK"} {
      continue
    }
    set cell_branch [branch_of_cell $name $cell $branch]
    set fanout 0
    set lengths {}
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set next [$output net]
      if {$next eq "NULL"} {
        continue
      }
      incr fanout [llength [get_pins -of_objects $next -filter "direction == input"]]
      set lengths [wire_by_layer $next]
      dict set net_branch [get_full_name $next] [list $cell_branch [expr {$level + 1}]]
      lappend queue $next
    }
    dict set cells $name [list $cell_branch [expr {$level + 1}] $cell $fanout $lengths]
  }
}

# sinks by branch
# The timer lists a macro's clock pin among the register clock pins too.
set sinks [dict create]
set sinks_seen [dict create]
foreach pin [concat [sta::all_registers -clock_pins] [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"]] {
  set net [$pin net]
  if {$net eq "NULL" || ![dict exists $net_branch [get_full_name $net]]} {
    continue
  }
  if {[string match *lgcp* [get_property [$pin instance] ref_name]] || [dict exists $sinks_seen [get_full_name $pin]]} {
    continue
  }
  dict set sinks_seen [get_full_name $pin] 1
  dict lappend sinks [lindex [dict get $net_branch [get_full_name $net]] 0] $pin
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# summary by branch
puts [format "%-48s %6s %6s %7s %6s %11s %9s %7s %7s %7s" branch cells dummy levels sinks fanout wire_um early mean late]
set by_branch [dict create]
dict for {name entry} $cells {
  dict lappend by_branch [lindex $entry 0] $entry
}
set branch_names [lsort [dict keys [dict merge $by_branch $sinks]]]
foreach branch $branch_names {
  set entries [expr {[dict exists $by_branch $branch] ? [dict get $by_branch $branch] : {}}]
  set levels {}
  set fanouts {}
  set dummies 0
  set wire 0
  foreach entry $entries {
    lassign $entry - level cell fanout lengths
    lappend levels $level
    if {$fanout == 0} {
      incr dummies
    } else {
      lappend fanouts $fanout
    }
    dict for {layer length} $lengths {
      incr wire $length
    }
  }
  set pins [expr {[dict exists $sinks $branch] ? [dict get $sinks $branch] : {}}]
  set arrivals [expr {[llength $pins] ? [lindex [dict values [clock_arrivals $pins]] 0] : {}}]
  set level_range [expr {[llength $levels] ? "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]" : "-"}]
  set fanout_range [expr {[llength $fanouts] ? "[tcl::mathfunc::min {*}$fanouts]/[median $fanouts]/[tcl::mathfunc::max {*}$fanouts]" : "-"}]
  set times [expr {$arrivals eq "" ? "      -       -       -" : [format "%7.3f %7.3f %7.3f" \
    [dict get $arrivals early] [dict get $arrivals mean] [dict get $arrivals late]]}]
  puts [format "%-48s %6d %6d %7s %6d %11s %9.0f %s" $branch [llength $entries] $dummies $level_range [llength $pins] \
    $fanout_range [expr {$wire / 1000.0}] $times]
}

# cells by level and branch
puts ""
puts [format "%-48s %5s %6s %-40s %11s %9s" branch level cells masters fanout wire_um]
foreach branch $branch_names {
  if {![dict exists $by_branch $branch]} {
    continue
  }
  set at_level [dict create]
  foreach entry [dict get $by_branch $branch] {
    dict lappend at_level [lindex $entry 1] $entry
  }
  foreach level [lsort -integer [dict keys $at_level]] {
    set masters [dict create]
    set fanouts {}
    set wire 0
    foreach entry [dict get $at_level $level] {
      lassign $entry - - cell fanout lengths
      dict incr masters [string map {sg13g2_ {}} $cell]
      lappend fanouts $fanout
      dict for {layer length} $lengths {
        incr wire $length
      }
    }
    set master_list [join [lmap {master count} $masters {string cat $count x $master}] " "]
    puts [format "%-48s %5d %6d %-40s %11s %9.0f" $branch $level [llength [dict get $at_level $level]] $master_list \
      "[tcl::mathfunc::min {*}$fanouts]/[median $fanouts]/[tcl::mathfunc::max {*}$fanouts]" [expr {$wire / 1000.0}]]
  }
}

# wire by layer and branch
puts ""
foreach branch $branch_names {
  if {![dict exists $by_branch $branch]} {
    continue
  }
  set layers [dict create]
  foreach entry [dict get $by_branch $branch] {
    dict for {layer length} [lindex $entry 4] {
      dict incr layers $layer $length
    }
  }
  puts "wire of $branch: [join [lmap layer [lsort [dict keys $layers]] {format "%s %.0f" $layer [expr {[dict get $layers $layer] / 1000.0}]}] {, }] um"
}

# latest clk register, stage by stage
proc late_arrival {pin} {
  set arrivals [lindex [dict values [clock_arrivals [list $pin]]] 0]
  return [expr {$arrivals eq "" ? "" : [dict get $arrivals late]}]
}
set latest ""
set latest_time -1
dict for {branch pins} $sinks {
  if {[string match hclk* $branch] || [string match tck* $branch] || $branch eq "macro branch"} {
    continue
  }
  foreach pin $pins {
    set time [late_arrival $pin]
    if {$time ne "" && $time > $latest_time} {
      set latest $pin
      set latest_time $time
    }
  }
}
puts ""
puts [format "latest clk register clock pin %s at %.3f ns" [get_full_name $latest] $latest_time]
set stages {}
set pin $latest
while 1 {
  set net [$pin net]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    break
  }
  set inst [$driver instance]
  set input [lindex [get_pins -of_objects $inst -filter "direction == input && (lib_pin_name == A || lib_pin_name == CLK)"] 0]
  set stages [linsert $stages 0 [list $inst $input $driver $pin]]
  set pin $input
}
puts [format "%5s %-52s %-10s %6s %8s %8s %8s %8s" level cell master fanout wire_um input output cell_ns]
set level 0
set previous_output 0.0
set cell_total 0.0
set wire_total 0.0
foreach stage $stages {
  lassign $stage inst input output load
  incr level
  set at_input [late_arrival $input]
  set at_output [late_arrival $output]
  set name [get_full_name $inst]
  set lengths [lindex [dict get $cells $name] 4]
  set wire 0
  dict for {layer length} $lengths {
    incr wire $length
  }
  set cell_total [expr {$cell_total + $at_output - $at_input}]
  set wire_total [expr {$wire_total + $at_input - $previous_output}]
  puts [format "%5d %-52s %-10s %6d %8.0f %8.3f %8.3f %8.3f" $level $name [string map {sg13g2_ {}} [get_property $inst ref_name]] \
    [lindex [dict get $cells $name] 3] [expr {$wire / 1000.0}] $at_input $at_output [expr {$at_output - $at_input}]]
  set previous_output $at_output
}
set wire_total [expr {$wire_total + $latest_time - $previous_output}]
puts [format "latest path: %d cells, %.3f ns in cells, %.3f ns in wires (late, derated)" [llength $stages] $cell_total $wire_total]
