# Views of one corner, the database and its constraints

set corner $::env(CLOCK_CORNER)
set kit_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit_libs/$cell_lib.lib
foreach lib [glob $::env(CHECK_VIEWS)/*_$macro_corner.lib] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
