# Clock tree trial on the placed database: the flow's tree steps without timing repair, then arrivals

source flow/clock_source.tcl
source flow/clock_arrivals.tcl

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(CHECK_VIEWS)
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [glob $views/*_slow_1p08V_125C.lib] {
  read_liberty -corner slow $lib
}
foreach lib [glob $views/*_fast_1p32V_m55C.lib] {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $kit/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source flow/clock_prepare.tcl
clock_tree_synthesis {*}$::env(TRIAL_CTS_ARGS)
estimate_parasitics -placement

# the flow's finishing script up to its repair

proc repair_timing_helper {} {}
rename detailed_placement {}
proc detailed_placement {} {}
rename check_placement {}
proc check_placement {args} {}
source flow/clock_finish.tcl

# Clock wires that cross the macro rows detour at global route, which placement parasitics do not show.
if {[info exists ::env(TRIAL_ROUTE)]} {
  source flow/fastroute.tcl
  if {[info exists ::env(TRIAL_CLOCK_LAYERS)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(TRIAL_CLOCK_LAYERS)
  }
  global_route -use_cugr
  estimate_parasitics -global_routing
}

# arrivals by branch
set branches [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
    dict lappend branches "[clock_source $iterm] registers" $pin
  }
}
dict set branches "clk macros" $macro_sta_pins
dict for {branch pins} $branches {
  dict for {corner values} [clock_arrivals $pins] {
    puts [format "trial %-16s %-5s early %6.3f mean %6.3f late %6.3f spread %6.3f" $branch $corner \
      [dict get $values early] [dict get $values mean] [dict get $values late] \
      [expr {[dict get $values most] - [dict get $values least]}]]
  }
}

# depth of the deepest register's clock path
set deepest 0
foreach pin [dict get $branches "clk registers"] {
  set levels 0
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [$net getName] ne "clk"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    incr levels
    lappend cells "[[[$driver getInst] getMaster] getName]:[[$driver getInst] getName]"
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$levels > $deepest} {
    set deepest $levels
    set deepest_cells $cells
  }
}
puts "trial clk depth $deepest cells"
foreach cell [lreverse $deepest_cells] {
  puts "trial   $cell"
}
if {[info exists ::env(TRIAL_DB)]} {
  write_db $::env(TRIAL_DB)
}
puts "trial clock buffers [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sg13g2_buf_*]] (all buffers)"

# setup into the macro inputs at the slow corner, before repair
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "direction == input"]
report_checks -path_delay max -corner slow -to $macro_inputs -group_path_count 5 -endpoint_path_count 1 \
  -format end -digits 3
