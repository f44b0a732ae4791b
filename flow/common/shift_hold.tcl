# In scan shift every register runs on scan_clk through its clock mux, so a path between two trees
# that is a crossing in functional mode becomes a hold path of one clock. The flow repairs only the
# functional constraints, so hold is repaired here under the shift constraints in a session of its
# own, and the database goes back to the flow's clock tree stage.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb $::env(SHIFT_SDC_NAME)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -min
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
