# scan_en and test_mode are constants in both modes, so repair_design leaves their fanout of
# several thousand pins unbuffered. Their case analysis is lifted for one repair, and the
# constraints read below set it again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# Port budgets count from the mean clock arrival at the registers, which exists only once the tree is built.
# The SDC is read again here and timing is repaired after it, in place of the stock repair before this hook.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
