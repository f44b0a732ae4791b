# The stages up to the clock tree keep the SDC written at the floorplan, which has no lockup latches yet.
# Their exceptions take effect when POST_CTS_TCL reads the SDC again.
source [file join [file dirname [info script]] scan_chains.tcl]

# port, repair and scan buffers and the lockup latches have no supply connections yet
global_connect
