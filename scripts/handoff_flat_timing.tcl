# Port timing of the routed block at one corner, flat, in the terms of its Liberty model

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_load $::env(HANDOFF_LOAD) [all_outputs]

proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}

proc clock_of_port {name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        return $clock
      }
    }
  }
  error "no clock is defined on port $name"
}

proc ends {args} {
  find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1
}

# port and clock pairs: those of the model, and those that the SDC times
set pairs {}
set arcs [open $::env(HANDOFF_ARCS)]
while {[gets $arcs line] >= 0} {
  lassign [split $line \t] port related type
  set direction [expr {[string match *_edge $type] ? "output" : "input"}]
  dict set pairs [list $port $related] $direction
}
close $arcs

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach end [ends -from $port -path_delay max] {
    if {[$end target_clk_edge] eq "NULL" || [$end is_path_delay]} {
      continue
    }
    dict set pairs [list $name [get_full_name [lindex [get_property [$end target_clk] sources] 0]]] input
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach end [ends -to $port -path_delay max] {
    set launch [get_property $end startpoint_clock]
    if {$launch eq "" || [$end is_unconstrained]} {
      continue
    }
    dict set pairs [list $name [get_full_name [lindex [get_property $launch sources] 0]]] output
  }
}

# Each input is launched at time zero of the clock that it is checked against, as in the model, so that the
# data delay and the capture clock's insertion delay add up the way the model's constraints do.
set out [open $::env(HANDOFF_FLAT) w]
puts $out "# flat timing, [dict size $pairs] port and clock pairs"
foreach pair [lsort [dict keys $pairs]] {
  lassign $pair name related
  set clock [clock_of_port $related]
  set port [get_ports $name]
  set found {}

  if {[dict get $pairs $pair] eq "input"} {
    set_input_delay 0.0 -clock $clock $port
    foreach edge {rise fall} {
      foreach side {max min} {
        foreach end [ends -${edge}_from $port -to $clock -path_delay $side] {
          set capture [$end target_clk_edge]
          if {$capture eq "NULL"} {
            continue
          }
          set check [expr {$side eq "max" ? "setup" : "hold"}]
          set type ${check}_[expr {[$capture transition] eq "^" ? "rising" : "falling"}]
          set data [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set value [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
          set key [list $type $edge]
          if {![dict exists $found $key] || $value > [dict get $found $key]} {
            dict set found $key $value
          }
        }
      }
    }
    unset_input_delay -clock $clock $port
  } else {
    foreach launch {rise fall} {
      foreach edge {rise fall} {
        foreach end [ends -${launch}_from $clock -${edge}_to $port -path_delay max] {
          if {[$end is_unconstrained]} {
            continue
          }
          set type [expr {$launch eq "rise" ? "rising_edge" : "falling_edge"}]
          set value [expr {[$end data_arrival_time] - [$clock time $launch]}]
          set key [list $type $edge]
          if {![dict exists $found $key] || $value > [dict get $found $key]} {
            dict set found $key $value
          }
        }
      }
    }
  }

  if {![dict size $found]} {
    puts $out "$name\t$related\tnone\t-\t-"
  }
  dict for {key value} $found {
    puts $out "$name\t$related\t[join $key \t]\t[ns $value]"
  }
}
close $out
puts "flat timing: [dict size $pairs] port and clock pairs"
