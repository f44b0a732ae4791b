# Worst slack per path group and endpoint class at one level, one mode and one corner: the level's final
# netlist with its own SPEF and constraints, the top with the lane's timing view of the same corner.
# Sign-off gives only the worst path of each mode and corner; this splits it by clock.
source [file join [file dirname [info script]] timing_load.tcl]
source [file join [file dirname [info script]] group_slack.tcl]
set level [option level lane]
set level_netlist [option level_netlist $results/rxmd_$level/base/6_final.v]
set level_spef [option level_spef $results/rxmd_$level/base/6_final.spef]
set lane_views [option lane_views $root/build/top-flow/lane]
set level_sdc [option level_sdc $root/constraints/rxmd_${level}_$mode.sdc]

proc load_level {} {
  global root level mode corner level_netlist level_spef level_sdc lane_views unannotated_max
  if {$level ni {lane top}} { error "level $level, expected lane or top" }
  if {$mode ni {func shift capture}} { error "mode $mode, expected func, shift or capture" }
  sta::set_thread_count [option threads 4]
  set_cmd_units -time ps -capacitance fF -distance um
  read_corner_libraries $corner
  if {$level eq "top"} {
    set view $lane_views/rxmd_lane_$corner.lib
    if {![file readable $view]} { error "lane view $view not readable" }
    read_liberty $view
  }
  if {![file readable $level_netlist]} { error "netlist $level_netlist not readable" }
  read_verilog $level_netlist
  set text [captured { link_design rxmd_$level }]
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} { problem "link: $line" }
  }
  if {![file readable $level_spef]} { error "SPEF $level_spef not readable" }
  read_spef $level_spef
  check_annotation $unannotated_max

  if {![file readable $level_sdc]} { error "constraints $level_sdc not readable" }
  read_mode_constraints $level_sdc $mode
  captured { report_checks -path_delay min_max -group_path_count 1 } 0
  note "rxmd_$level, mode $mode, corner $corner, netlist $level_netlist, SPEF $level_spef, SDC $level_sdc"
}

run_checked {
  load_level
  set folder $out/level/${level}_${mode}_$corner
  file mkdir $folder
  report_group_slack [list $level $mode [corner_name $corner]] $folder
}
