# Scan chains, then the input port cells
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] port_inputs.tcl]
