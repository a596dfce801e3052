# Reads one mode's SDC on the placed database and fails on an unconstrained endpoint.
# Names that match nothing are reported by the reader as STA warnings, which the Makefile counts in the log.
# check_setup also lists endpoints that only a set_max_delay from an unclocked port reaches (a reset pin in
# test mode), so each listed endpoint is looked up again and passes if some path to it has a finite slack.

set database $::env(CHECK_DB)
set sdc $::env(CHECK_SDC)
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

read_db $database
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(CHECK_VIEWS)/*_slow_1p08V_125C.lib] {
  read_liberty $lib
}

puts "reading $sdc"
read_sdc $sdc
puts "read $sdc"

set report [file rootname $::env(CHECK_LOG)].endpoints
check_setup -unconstrained_endpoints -verbose > $report
set count 0
set file [open $report]
while {[gets $file line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} {
    continue
  }
  set paths [find_timing_paths -to [get_pins $name] -path_delay max]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] > 1e20} {
    puts "unconstrained: $name"
    incr count
  }
}
close $file

puts "unconstrained endpoints: $count"
if {$count > 0} {
  exit 1
}
