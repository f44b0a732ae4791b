# In scan shift every register runs on scan_clk through its clock mux, so a path between two trees
# that is a crossing in functional mode becomes a hold path of one clock. The flow repairs only the
# functional constraints, so hold is repaired here under the shift constraints in a session of its
# own, once after the tree and once after global routing, and the database goes back to that stage.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SHIFT_STAGE_DB) $::env(SHIFT_SDC_NAME)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with scan_en set every gated
# register would go untimed. scan_en is left free, and both SI and D paths are repaired, which covers
# capture mode (scan_en low) as well.
unset_case_analysis [get_ports scan_en]

# parasitics of the stage
set routed [string match 5_* $::env(SHIFT_STAGE_DB)]
if { $routed } {
  source $::env(FASTROUTE_TCL)
  source_step_tcl PRE GLOBAL_ROUTE
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

report_worst_slack -min
report_tns -min
repair_timing_helper -hold

# The repair can stop with endpoints short of zero (RSZ-0064). Each of those gets a buffer at its
# load pin, a round at a time.
for { set round 0 } { $round < 4 } { incr round } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  if { [llength $pins] == 0 } {
    break
  }
  puts "shift hold: a buffer at each of [llength $pins] endpoints"
  set index 0
  foreach pin $pins {
    # named, because naming a buffer inside a hierarchical module crashes
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name shift_hold_${round}_$index -net_name shift_hold_${round}_${index}_net
    incr index
  }
}

detailed_placement
check_placement -verbose

# new guides for the changed nets, and the stage's own congestion report
if { $routed } {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_hold.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -min
report_tns -min

orfs_write_db $::env(RESULTS_DIR)/$::env(SHIFT_STAGE_DB)
