# Setup into the SRAM inputs at the slow corner, on the routed database and sign-off's extraction

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(CHECK_VIEWS)/*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
foreach {group filter} {
  functional {direction == input && lib_pin_name !~ A_BIST* && lib_pin_name !~ A_CLK && lib_pin_name !~ *DLY}
  bist {direction == input && lib_pin_name =~ A_BIST* && lib_pin_name != A_BIST_CLK}
} {
  set pins [get_pins -of_objects $macros -filter $filter]
  set path [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  puts [format "macro %s inputs: %d pins, worst setup slack %.3f ns at %s" $group [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

if {[info exists ::env(CHECK_PATH)]} {
  report_checks -path_delay max -to [get_pins $::env(CHECK_PATH)] -digits 3 -fields {slew cap input_pin}
}
