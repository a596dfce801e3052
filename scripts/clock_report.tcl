# Insertion delay and skew by clock and branch, one corner a session

source flow/clock_source.tcl
source flow/clock_arrivals.tcl

source scripts/corner_views.tcl
set_propagated_clock [all_clocks]
# a routed database is read with sign-off's extraction at the corner, any other with placement parasitics
if {[info exists ::env(CLOCK_SPEF_DIR)]} {
  read_spef [glob $::env(CLOCK_SPEF_DIR)/${corner}_*.spef]
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# sinks by clock and branch
set block [ord::get_db_block]
set branches [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  # spare flops have their clock tied low
  if {$iterm eq "NULL" || [string match spare_* [[$iterm getInst] getName]]} {
    continue
  }
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict lappend branches "[clock_source $iterm] registers" $pin
  }
}
dict set branches "clk macros" [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"]

puts [format "%-16s %6s %8s %8s %8s %8s %8s" branch pins early mean late spread skew]
set measured [dict create]
dict for {branch pins} $branches {
  set arrivals [lindex [dict values [clock_arrivals $pins]] 0]
  if {$arrivals eq ""} {
    puts [format "%-16s %6d   no propagated clock" $branch [llength $pins]]
    continue
  }
  dict set measured $branch $arrivals
  lassign [lmap key {early mean late most least} {dict get $arrivals $key}] early mean late most least
  puts [format "%-16s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $branch [llength $pins] $early $mean $late \
    [expr {$most - $least}] [expr {$late - $early}]]
}

# The offset is the registers' mean arrival less the latest macro arrival.
set registers [dict get $measured "clk registers"]
set macros [dict get $measured "clk macros"]
puts [format "macro offset at %s: %.3f ns" $corner [expr {[dict get $registers mean] - [dict get $macros late]}]]
