# Scan chains, then the input and output port cells
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] port_inputs.tcl]
source [file join [file dirname [info script]] port_outputs.tcl]
