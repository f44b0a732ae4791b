source [file join [file dirname [info script]] column_registers.tcl]
source [file join [file dirname [info script]] column_cells.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

# port, repair and scan buffers and the lockup latches have no supply connections yet
global_connect
