# Hold slack at fast of the listed endpoints, in one mode, on a sign-off extraction

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [glob $::env(COMPARE_VIEWS)/*_fast_1p32V_m55C.lib] {
  read_liberty $lib
}
read_db $::env(COMPARE_DB)

# The port delays count from the register nearest the mean clock arrival, which the SDC finds once the
# parasitics are read. Loads set by the SDC are timed only after the SPEF is read again.
set spef [glob $::env(COMPARE_SPEF_DIR)/fast_*.spef]
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$::env(COMPARE_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $spef

set pins [open $::env(COMPARE_PINS)]
foreach name [split [string trim [read $pins]] \n] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "MISSING $name"
    continue
  }
  set slack [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
  if {$slack > 1e29} {
    puts "UNTIMED $name"
  } else {
    puts [format "SLACK %s %.4f" $name $slack]
  }
}
close $pins

foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
  puts [format "WORST %.4f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1 -endpoint_path_count 1] {
  puts [format "PORTS %.4f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts "DONE"
