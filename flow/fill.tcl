# Fill ahead of detailed routing, so that the router sees the final rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
