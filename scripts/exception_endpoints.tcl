source [file join [file dirname [info script]] timing_load.tcl]

set lane_views [option lane_views $root/build/top-flow/lane]
set top_sdc [option top_sdc $root/constraints/rxmd_top_$mode.sdc]
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}

# exceptions of a constraints file as {line command}, each command joined from its continued lines
proc sdc_exceptions {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  set command ""
  set start 0
  set number 0
  foreach text $lines {
    incr number
    if {$command eq ""} { set start $number }
    append command $text \n
    if {![info complete $command]} continue
    set trimmed [string trim $command]
    set command ""
    if {[regexp {^(\S+)} $trimmed -> name] && $name in $::exception_commands} { lappend found [list $start $trimmed] }
  }
  return $found
}

# endpoints of the paths that an exception's -from, -through and -to select
proc covered {args} {
  set filters {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -from - -to - -through { lappend filters $word [lindex $args [incr i]] }
      -setup - -hold - -ignore_clock_latency - -start - -end - -reset_path {}
      -comment { incr i }
      default {
        if {[string match -* $word]} { error "exception option $word is not handled" }
      }
    }
  }
  set paths [find_timing_paths -unconstrained -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
    -sort_by_slack {*}$filters]
  lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]
}

proc timed_endpoints {} {
  set names {}
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      lappend names [get_full_name [get_property $path endpoint]]
    }
  }
  lsort -unique $names
}

run_checked {
  if {$mode ni {func shift}} { error "mode $mode, expected func or shift" }
  sta::set_thread_count [option threads 4]
  set_cmd_units -time ps -capacitance fF -distance um
  read_corner_libraries $corner
  set view $lane_views/rxmd_lane_$corner.lib
  if {![file readable $view]} { error "lane view $view not readable" }
  read_liberty $view
  if {![file readable $top_netlist]} { error "netlist $top_netlist not readable" }
  read_verilog $top_netlist
  set text [captured { link_design rxmd_top }]
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} { problem "link: $line" }
  }
  if {![file readable $top_sdc]} { error "constraints $top_sdc not readable" }
  set ::clock_tree_built 1
  set text [captured { read_sdc $top_sdc }]
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} { problem "SDC: $line" }
  }
  set_propagated_clock [all_clocks]
  captured { report_checks -path_delay min_max -group_path_count 1 } 0
  note "netlist $top_netlist, lane view $view, SDC $top_sdc, mode $mode, corner [corner_name $corner]"

  # A false path on setup hides the paths that it covers, so only the hold side can be counted here,
  # through the setup bound that goes with it.
  set file $out/exceptions_$mode.txt
  set channel [open $file w]
  puts $channel [report_title exception_endpoints.tcl "exception endpoints" "rxmd_top, mode $mode, [corner_name $corner]"]
  set excepted {}
  set counted 0
  foreach exception [sdc_exceptions $top_sdc] {
    lassign $exception line command
    regexp {^(\S+)(.*)$} $command -> name arguments
    if {$name eq "set_false_path" && ![regexp {\s-hold\M} $arguments]} {
      error "line $line of $top_sdc cuts setup paths, which cannot be counted: $command"
    }
    set ends [uplevel #0 "covered $arguments"]
    if {![llength $ends]} { problem "line $line covers no endpoint: $command" }
    puts $channel "exception $line [llength $ends] [regsub -all {\s+} $command { }]"
    foreach end $ends { puts $channel "covers $line $end" }
    lappend excepted {*}$ends
    incr counted [llength $ends]
    note "line $line covers [llength $ends] endpoints"
  }
  set timed [timed_endpoints]
  foreach end $timed { puts $channel "timed $end" }
  set excepted [lsort -unique $excepted]
  puts $channel "total covered $counted excepted [llength $excepted] timed [llength $timed]"
  close $channel
  note "$counted endpoints covered over all exceptions, [llength $excepted] of them apart, [llength $timed] timed, in $file"
}
