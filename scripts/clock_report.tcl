source [file join [file dirname [info script]] timing_load.tcl]

set rclk_insertion [option rclk_insertion 350]
set rclk_skew [option rclk_skew 80]
set core_insertion [option core_insertion 595]
set core_skew [option core_skew 100]

run_checked {
  if {$mode ne "func"} { error "clock insertion is measured in the func mode" }
  load_design
  set folder $out/clock
  file mkdir $folder
  set table [open $folder/clock.txt w]
  set sinks_file [open $folder/sinks.txt w]
  puts $table [report_title clock_report.tcl clock-report "flat timing, func mode, [corner_name $corner], ps"]
  puts $table "# limits: rclk insertion $rclk_insertion from the lane pin and skew $rclk_skew in each lane,\
    core_clk insertion $core_insertion from the top pin and skew $core_skew across the partitions"
  puts $table "# pin: at the cells behind the partition's clock pin, from the clock's port;\
    insertion: from the partition's pin to its registers; latency: from the port to the registers"
  set format "%-9s %-9s %6s %8s %8s %10s %10s %8s %8s %7s %6s"
  puts $table [format $format clock partition sinks pin_min pin_max insert_min insert_max lat_min lat_max skew check]
  set dash -

  # each lane's rclk, from the lane pin
  foreach lane [expected_lanes] {
    regexp {(\d+)$} $lane -> index
    set clock rclk$index
    if {$lane ni $lanes} {
      puts $table [format $format $clock $lane missing $dash $dash $dash $dash $dash $dash $dash FAIL]
      continue
    }
    if {[get_clocks -quiet $clock] eq ""} {
      problem "no clock $clock in the flat SDC"
      continue
    }
    set rows [latencies [clock_sinks $clock]]
    foreach row $rows { puts $sinks_file "$clock $row" }
    set outside [expr {[llength $rows] - [llength [inside $rows $lane]]}]
    if {$outside} { note "$clock reaches $outside register clock pins outside $lane" }
    if {[catch { lane_clock $lane rclk $rows } figures]} {
      problem $figures
      puts $table [format $format $clock $lane none $dash $dash $dash $dash $dash $dash $dash FAIL]
      continue
    }
    set passed [expr {[check_value "$clock insertion from the $lane/rclk pin" [dict get $figures pin_max] $rclk_insertion]
      & [check_value "$clock skew in $lane" [dict get $figures skew] $rclk_skew]}]
    set line [format $format $clock $lane [dict get $figures sinks] \
      {*}[lmap key {entry_min entry_max pin_min pin_max top_min top_max skew} { format %.1f [dict get $figures $key] }] \
      [expr {$passed ? "PASS" : "FAIL"}]]
    puts $table $line
    puts "CLOCK $line"
  }

  # core clock, from the top pin to every register and memory, lanes included
  set rows [latencies [clock_sinks core_clk]]
  foreach row $rows { puts $sinks_file "core_clk $row" }
  if {![llength $rows]} {
    problem "core_clk reaches no register"
  } else {
    set top [lmap row $rows { if {[regexp {^u_lane\d+/} [lindex $row 0]]} continue; set row }]
    if {![llength $top]} {
      problem "core_clk reaches no register in the top"
    } else {
      set line [format $format core_clk top [llength $top] $dash $dash $dash $dash [format %.1f [lowest $top 1]] \
        [format %.1f [highest $top 2]] [format %.1f [expr {[highest $top 2] - [lowest $top 2]}]] $dash]
      puts $table $line
      puts "CLOCK $line"
    }
    foreach lane [expected_lanes] {
      if {$lane ni $lanes} {
        puts $table [format $format core_clk $lane missing $dash $dash $dash $dash $dash $dash $dash FAIL]
        continue
      }
      if {[catch { lane_clock $lane core_clk $rows } figures]} {
        problem $figures
        puts $table [format $format core_clk $lane none $dash $dash $dash $dash $dash $dash $dash FAIL]
        continue
      }
      set passed [check_value "core_clk insertion to the registers of $lane" [dict get $figures top_max] $core_insertion]
      set line [format $format core_clk $lane [dict get $figures sinks] \
        {*}[lmap key {entry_min entry_max pin_min pin_max top_min top_max skew} { format %.1f [dict get $figures $key] }] \
        [expr {$passed ? "PASS" : "FAIL"}]]
      puts $table $line
      puts "CLOCK $line"
    }
    set top_max [highest $rows 2]
    set skew [expr {$top_max - [lowest $rows 2]}]
    set passed [expr {[check_value "core_clk insertion" $top_max $core_insertion]
      & [check_value "core_clk skew across the partitions" $skew $core_skew]}]
    set line [format $format core_clk all [llength $rows] $dash $dash $dash $dash [format %.1f [lowest $rows 1]] \
      [format %.1f $top_max] [format %.1f $skew] [expr {$passed ? "PASS" : "FAIL"}]]
    puts $table $line
    puts "CLOCK $line"
  }

  # other clocks, for information
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    if {$clock eq "core_clk" || [string match rclk* $clock]} continue
    set rows [latencies [clock_sinks $clock]]
    if {![llength $rows]} continue
    set line [format $format $clock all [llength $rows] $dash $dash $dash $dash [format %.1f [lowest $rows 1]] \
      [format %.1f [highest $rows 2]] [format %.1f [expr {[highest $rows 2] - [lowest $rows 2]}]] $dash]
    puts $table $line
    puts "CLOCK $line"
  }
  close $sinks_file
  close $table
  note "limits: rclk $rclk_insertion ps insertion, $rclk_skew ps skew; core_clk $core_insertion ps insertion, $core_skew ps skew"
  note "report $folder/clock.txt"
}
