source [file join [file dirname [info script]] common.tcl]
load_eco $::env(ECO_INPUT)

# hold in one test mode, with the changed nets alone open to repair
read_mode $::env(ECO_MODE)
estimate_parasitics -placement
report_worst_slack -min
protect_released
repair_timing_helper -hold
release_protection
legalize
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

write_db $::env(ECO_OUTPUT)
