source [file join [file dirname [info script]] timing_load.tcl]
source [file join [file dirname [info script]] group_slack.tcl]

run_checked {
  load_design
  set folder $out/flat/${mode}_$corner
  file mkdir $folder
  report_group_slack [list flat $mode [corner_name $corner]] $folder
}
