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
  set format "%-9s %-9s %6s %9s %9s %9s %9s %8s"
  puts $table [format $format clock partition sinks pin_min pin_max top_min top_max skew]

  # Latency from the lane pin is counted from the first cell input behind the pin, since a hierarchical
  # pin has no arrival of its own. Skew is the spread of the late arrivals.
  foreach lane $lanes {
    regexp {(\d+)$} $lane -> index
    set clock rclk$index
    if {[get_clocks -quiet $clock] eq ""} {
      problem "no clock $clock in the flat SDC"
      continue
    }
    set rows [latencies [clock_sinks $clock]]
    foreach row $rows { puts $sinks_file "$clock $row" }
    set outside [expr {[llength $rows] - [llength [inside $rows $lane]]}]
    if {$outside} { note "$clock reaches $outside register clock pins outside $lane" }
    set rows [inside $rows $lane]
    if {![llength $rows]} {
      problem "$clock reaches no register in $lane"
      continue
    }
    set entry [latencies [port_loads $lane rclk]]
    set entry_min [lowest $entry 1]
    set entry_max [highest $entry 2]
    set top_min [lowest $rows 1]
    set top_max [highest $rows 2]
    set pin_min [expr {$top_min - $entry_min}]
    set pin_max [expr {$top_max - $entry_max}]
    set skew [expr {$top_max - [lowest $rows 2]}]
    set line [format $format $clock $lane [llength $rows] [format %.1f $pin_min] [format %.1f $pin_max] \
      [format %.1f $top_min] [format %.1f $top_max] [format %.1f $skew]]
    puts $table $line
    puts "CLOCK $line"
    check_value "$clock insertion from the $lane/rclk pin" $pin_max $rclk_insertion
    check_value "$clock skew in $lane" $skew $rclk_skew
  }

  # core clock, from the top pin to every register and memory, lanes included
  set rows [latencies [clock_sinks core_clk]]
  foreach row $rows { puts $sinks_file "core_clk $row" }
  if {![llength $rows]} {
    problem "core_clk reaches no register"
  } else {
    set counted 0
    foreach partition [concat top $lanes] {
      if {$partition eq "top"} {
        set part [lmap row $rows { if {[regexp {^u_lane\d+/} [lindex $row 0]]} continue; set row }]
      } else {
        set part [inside $rows $partition]
      }
      incr counted [llength $part]
      if {![llength $part]} {
        problem "core_clk reaches no register in $partition"
        continue
      }
      set line [format $format core_clk $partition [llength $part] - - [format %.1f [lowest $part 1]] \
        [format %.1f [highest $part 2]] [format %.1f [expr {[highest $part 2] - [lowest $part 2]}]]]
      puts $table $line
      puts "CLOCK $line"
    }
    set top_max [highest $rows 2]
    set skew [expr {$top_max - [lowest $rows 2]}]
    set line [format $format core_clk all [llength $rows] - - [format %.1f [lowest $rows 1]] [format %.1f $top_max] [format %.1f $skew]]
    puts $table $line
    puts "CLOCK $line"
    check_value "core_clk insertion" $top_max $core_insertion
    check_value "core_clk skew across the partitions" $skew $core_skew
  }

  # other clocks, for information
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    if {$clock eq "core_clk" || [string match rclk* $clock]} continue
    set rows [latencies [clock_sinks $clock]]
    if {![llength $rows]} continue
    set line [format $format $clock all [llength $rows] - - [format %.1f [lowest $rows 1]] \
      [format %.1f [highest $rows 2]] [format %.1f [expr {[highest $rows 2] - [lowest $rows 2]}]]]
    puts $table $line
    puts "CLOCK $line"
  }
  close $sinks_file
  close $table
  note "limits: rclk $rclk_insertion ps insertion, $rclk_skew ps skew; core_clk $core_insertion ps insertion, $core_skew ps skew"
  note "reports in $folder"
}
