# Rising clock arrivals at pins, by corner, read from the timer's paths

# For each corner: the earliest early and the latest late arrival over the pins, and the mean, the
# least and the most of each pin's midpoint between its early and late arrival (in ns).
proc clock_arrivals {pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set at_pin {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
          continue
        }
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        dict lappend at_pin $corner $time
      }
      $paths finish
    }
    dict for {corner times} $at_pin {
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      set middle [expr {($early + $late) / 2}]
      if {[dict exists $found $corner]} {
        lassign [dict get $found $corner] low high sum count least most
        dict set found $corner [list [expr {min($low, $early)}] [expr {max($high, $late)}] \
          [expr {$sum + $middle}] [expr {$count + 1}] [expr {min($least, $middle)}] [expr {max($most, $middle)}]]
      } else {
        dict set found $corner [list $early $late $middle 1 $middle $middle]
      }
    }
  }
  set result {}
  dict for {corner values} $found {
    lassign $values low high sum count least most
    dict set result $corner [dict create early $low late $high mean [expr {$sum / $count}] \
      least $least most $most pins $count]
  }
  return $result
}
