# Endpoints are split into two classes. A lockup latch that borrows time reports a setup slack of 0.0,
# which would hide the worst flop path of its clock, so latch data pins are counted apart. Flops,
# memories, clock gates and ports form the other class.
proc latch_endpoints {} {
  set pins {}
  foreach pin [all_registers -level_sensitive -data_pins] { dict set pins [get_full_name $pin] 1 }
  return $pins
}

proc endpoint_class {path latches} {
  expr {[dict exists $latches [get_full_name [get_property $path endpoint]]] ? "latch" : "flop"}
}

# The path objects of one search are freed by the next, so each worst path is reported as it is found.
proc path_text {path} {
  captured { sta::report_path_ends [list $path] } 0
}

# {class {wns tns failing report}} of one path group and side, with the worst path of each class
proc group_slack {group side latches} {
  set found {}

  # flop class: walk the endpoints in slack order until one that is not a latch appears
  set count [expr {2 * [dict size $latches] + 1}]
  set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    if {[endpoint_class $path $latches] eq "flop"} {
      dict set found flop [list [get_property $path slack] 0.0 0 [path_text $path]]
      break
    }
  }

  # latch class
  if {[dict size $latches]} {
    captured {
      set paths [find_timing_paths -path_group [list $group] -path_delay $side -to [dict keys $latches] \
        -group_path_count 1 -endpoint_path_count 1]
    } 0
    if {[llength $paths]} {
      dict set found latch [list [get_property [lindex $paths 0] slack] 0.0 0 [path_text [lindex $paths 0]]]
    }
  }

  # total negative slack and failing endpoints per class
  # A latch that borrows time reports exactly 0.0, which is met.
  set negative 0
  dict for {class values} $found { if {[lindex $values 0] < 0} { set negative 1 } }
  if {!$negative} { return $found }
  set failing [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
  foreach path $failing {
    if {[get_property $path slack] >= 0} continue
    set class [endpoint_class $path $latches]
    if {![dict exists $found $class]} { error "$group $side: failing $class endpoint beyond the worst path" }
    lassign [dict get $found $class] wns tns number worst
    dict set found $class [list $wns [expr {$tns + [get_property $path slack]}] [incr number] $worst]
  }
  return $found
}

proc signed {value} {
  set text [format %+.1f $value]
  if {$text in {+0.0 -0.0}} { return 0.0 }
  return $text
}

# Worst setup and hold slack per path group and endpoint class, one line each into slack.txt and as
# SLACK lines, with the worst paths and the design rule violators in the folder. Fields lead each line,
# such as {lane func SS} or {flat shift FF}.
proc report_group_slack {fields folder} {
  set format "%-5s %-6s %-6s %-12s %-9s %9s %9s %12s %8s %12s %8s"
  set table [open $folder/slack.txt w]
  puts $table [format $format level mode corner clock endpoints setup_ps hold_ps setup_tns_ps failing hold_tns_ps failing]
  # the five worst endpoints of the session, which also sets the format of the other path reports
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew cap input_pin fanout} -digits 1 > $folder/paths_[dict get {max setup min hold} $side].rpt
  }

  set latches [latch_endpoints]
  set groups [sta::path_group_names]
  note "path groups: $groups; [dict size $latches] latch data pins"

  set worst_paths {}
  set timed 0
  foreach group $groups {
    set figures {}
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      dict for {class values} [group_slack $group $side $latches] {
        lassign $values wns tns failing text
        dict set figures $class $check [lrange $values 0 2]
        lappend worst_paths $check $text
        if {$wns < 0} {
          problem [format "%s %s %s to %s endpoints: worst slack %.1f ps, TNS %.1f ps over %d endpoints" \
            [join $fields] $group $check $class $wns $tns $failing]
        }
      }
    }
    foreach class {flop latch} {
      if {![dict exists $figures $class]} continue
      incr timed
      set row [list {*}$fields [string map {" " _} $group] $class]
      foreach check {setup hold} {
        if {[dict exists $figures $class $check]} {
          lassign [dict get $figures $class $check] wns tns failing
          dict set figures $class $check [list [signed $wns] [format %.1f $tns] $failing]
        } else {
          dict set figures $class $check {- - -}
        }
      }
      lassign [dict get $figures $class setup] setup setup_tns setup_failing
      lassign [dict get $figures $class hold] hold hold_tns hold_failing
      set line [format $format {*}$row $setup $hold $setup_tns $setup_failing $hold_tns $hold_failing]
      puts $table $line
      puts "SLACK $line"
    }
  }
  close $table
  if {!$timed} { problem "no timed path in [join $fields]" }

  # the worst path of each group and class
  foreach check {setup hold} {
    set channel [open $folder/worst_$check.rpt w]
    foreach {side_check text} $worst_paths { if {$side_check eq $check} { puts $channel $text } }
    close $channel
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/design_rules.rpt
  note "reports in $folder"
}
