# worst slack, total negative slack and violating endpoints of one path group
proc group_slack {group side} {
  set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} { return {} }
  set wns [get_property [lindex $worst 0] slack]
  if {$wns >= 0} { return [list $wns 0.0 0] }
  set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
  set tns 0.0
  foreach end $ends { set tns [expr {$tns + [get_property $end slack]}] }
  list $wns $tns [llength $ends]
}

# Slack per path group, setup and hold, into slack.txt and SLACK lines, then the worst paths and the
# design rule violators into the folder. Fields lead each line, such as {func slow} or {lane func slow}.
proc report_group_slack {fields folder} {
  set lead [join [lmap field $fields { format "%-6s" $field }] " "]
  set table [open $folder/slack.txt w]
  puts $table [format "%s %-20s %-6s %10s %12s %8s" $lead group check wns_ps tns_ps failing]
  set groups [sta::path_group_names]
  note "path groups: $groups"
  set timed 0
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    foreach group $groups {
      set figures [group_slack $group $side]
      if {![llength $figures]} continue
      lassign $figures wns tns failing
      incr timed
      set line [format "%s %-20s %-6s %10.1f %12.1f %8d" $lead $group $check $wns $tns $failing]
      puts $table $line
      puts "SLACK $line"
      if {$wns < 0} {
        problem [format "%s %s %s: worst slack %.1f ps, TNS %.1f ps over %d endpoints" [join $fields] $group $check $wns $tns $failing]
      }
    }
  }
  close $table
  if {!$timed} { problem "no timed path in [join $fields]" }

  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew cap input_pin fanout} -digits 1 > $folder/paths_$check.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/design_rules.rpt
  note "reports in $folder"
}
