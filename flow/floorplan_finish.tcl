# power buses along the north and south edges, then the spare cells
source flow/power_buses.tcl
source flow/spare_cells.tcl
