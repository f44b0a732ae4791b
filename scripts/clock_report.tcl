source [file join [file dirname [info script]] timing_load.tcl]

set rclk_insertion [option rclk_insertion 350]
set rclk_skew [option rclk_skew 80]
set core_insertion [option core_insertion 595]
set core_skew [option core_skew 100]
set corners [option corners "slow typical fast"]
set folder $out/clock

set clock_format "%-6s %-9s %-9s %6s %8s %8s %10s %10s %8s %8s %7s %6s"
set scan_format "%-6s %-9s %9s %9s %9s %9s %9s %9s"
set dash -

proc figures {keys figures} {
  lmap key $keys { format %.1f [dict get $figures $key] }
}

proc clock_row {file columns} {
  set line [format $::clock_format {*}$columns]
  puts $file $line
  puts "CLOCK $line"
}

proc missing_row {file name lane text} {
  clock_row $file [list [corner_name $::corner] $name $lane $text {*}[lrepeat 7 $::dash] FAIL]
}

proc summary_row {file name partition rows {check -}} {
  set skew [expr {[highest $rows 2] - [lowest $rows 2]}]
  clock_row $file [list [corner_name $::corner] $name $partition [llength $rows] {*}[lrepeat 4 $::dash] \
    [format %.1f [lowest $rows 1]] [format %.1f [highest $rows 2]] [format %.1f $skew] $check]
}

# rclk and core_clk in the func mode at one corner
proc clock_part {file} {
  global rclk_insertion rclk_skew core_insertion core_skew lanes corner folder
  set sinks_file [open $folder/sinks_[corner_name $corner].txt w]

  # each lane's rclk, from the lane pin
  foreach lane [expected_lanes] {
    regexp {(\d+)$} $lane -> index
    set clock rclk$index
    if {$lane ni $lanes} {
      missing_row $file $clock $lane missing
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
      missing_row $file $clock $lane none
      continue
    }
    set passed [expr {[check_value "$clock insertion from the $lane/rclk pin at [corner_name $corner]" [dict get $figures pin_max] $rclk_insertion]
      & [check_value "$clock skew in $lane at [corner_name $corner]" [dict get $figures skew] $rclk_skew]}]
    clock_row $file [list [corner_name $corner] $clock $lane [dict get $figures sinks] \
      {*}[figures {entry_min entry_max pin_min pin_max top_min top_max skew} $figures] [expr {$passed ? "PASS" : "FAIL"}]]
  }

  # core clock, from the top pin to every register and memory, lanes included
  set rows [latencies [clock_sinks core_clk]]
  foreach row $rows { puts $sinks_file "core_clk $row" }
  close $sinks_file
  if {![llength $rows]} {
    problem "core_clk reaches no register at [corner_name $corner]"
    return
  }
  set top [lmap row $rows { if {[regexp {^u_lane\d+/} [lindex $row 0]]} continue; set row }]
  if {![llength $top]} {
    problem "core_clk reaches no register in the top at [corner_name $corner]"
  } else {
    summary_row $file core_clk top $top
  }
  foreach lane [expected_lanes] {
    if {$lane ni $lanes} {
      missing_row $file core_clk $lane missing
      continue
    }
    if {[catch { lane_clock $lane core_clk $rows } figures]} {
      problem $figures
      missing_row $file core_clk $lane none
      continue
    }
    set passed [check_value "core_clk insertion to the registers of $lane at [corner_name $corner]" [dict get $figures top_max] $core_insertion]
    clock_row $file [list [corner_name $corner] core_clk $lane [dict get $figures sinks] \
      {*}[figures {entry_min entry_max pin_min pin_max top_min top_max skew} $figures] [expr {$passed ? "PASS" : "FAIL"}]]
  }
  set skew [expr {[highest $rows 2] - [lowest $rows 2]}]
  set passed [expr {[check_value "core_clk insertion at [corner_name $corner]" [highest $rows 2] $core_insertion]
    & [check_value "core_clk skew across the partitions at [corner_name $corner]" $skew $core_skew]}]
  summary_row $file core_clk all $rows [expr {$passed ? "PASS" : "FAIL"}]

  # other clocks, for information
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    if {$clock eq "core_clk" || [string match rclk* $clock]} continue
    set rows [latencies [clock_sinks $clock]]
    if {[llength $rows]} { summary_row $file $clock all $rows }
  }
}

# arrival of a clock edge at a lane pin, which must be a number
proc pin_arrival {lane port} {
  set rows [latencies [port_loads $lane $port]]
  foreach row $rows {
    foreach value [lrange $row 1 2] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no scan_clk arrival at [lindex $row 0] behind $lane/$port"
      }
    }
  }
  list [lowest $rows 1] [highest $rows 2]
}

# scan_clk in test mode at both clock pins of every lane, at one corner
proc scan_part {file} {
  global lanes corner scan_format
  set name [corner_name $corner]
  set differences {}
  foreach lane [expected_lanes] {
    if {$lane ni $lanes} {
      problem "$lane missing, no scan_clk arrival"
      continue
    }
    lassign [pin_arrival $lane core_clk] core_min core_max
    lassign [pin_arrival $lane scan_clk] scan_min scan_max
    # hold from one tree into the other pairs an early launch with a late capture
    set early [expr {$scan_min - $core_max}]
    set late [expr {$scan_max - $core_min}]
    lappend differences $early $late
    set line [format $scan_format $name $lane {*}[lmap value [list $core_min $core_max $scan_min $scan_max $early $late] { format %.1f $value }]]
    puts $file $line
    puts "CLOCK $line"
  }
  if {![llength $differences]} { error "no lane has a scan_clk arrival" }
  set line [format "%-6s window %.1f %.1f" $name [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
  puts $file $line
  puts "CLOCK $line"
}

# The lane constraints are evaluated without a design, with every object reduced to its names. Each
# set_clock_latency -source on a lane clock port sets that port's window, and an unset port stays at zero.
# A latency on a clock of one port states that port's window, and on a clock of both ports none.
proc stated_window {file} {
  set reader [interp create]
  $reader eval {
    set latencies {}
    set scale 1.0
    proc unknown {args} { return "" }
    proc source {args} {}
    proc set_units {args} {
      set index [lsearch $args -time]
      if {$index >= 0 && [string match ns* [lindex $args [expr {$index + 1}]]]} { set ::scale 1000.0 }
    }
    foreach kind {ports pins cells nets} {
      proc get_$kind {args} { concat {*}[lsearch -all -inline -not -glob $args -*] }
    }
    proc get_clocks {args} { lmap name [concat {*}[lsearch -all -inline -not -glob $args -*]] { list clock $name } }
    set clocks {}
    proc create_clock {args} {
      set name ""
      set ports {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
          -name { set name [lindex $args [incr i]] }
          -period - -waveform { incr i }
          -add {}
          default { lappend ports {*}$word }
        }
      }
      if {$name eq ""} { set name [lindex $ports 0] }
      dict set ::clocks $name $ports
    }
    proc set_clock_latency {args} {
      if {"-source" ni $args} return
      set low ""
      set high ""
      set value ""
      set objects {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
          -source - -rise - -fall - -late - -early - -min - -max {
            if {$word in {-min -early}} { set side low } elseif {$word in {-max -late}} { set side high } else { set side "" }
            if {$side ne "" && ![string is double -strict [lindex $args [expr {$i + 1}]]]} continue
            if {$side ne ""} { set $side [lindex $args [incr i]] }
          }
          -clock { incr i }
          default {
            if {[string is double -strict $word] && $value eq ""} { set value $word } else { lappend objects {*}$word }
          }
        }
      }
      if {$low eq "" && $high eq ""} {
        set low $value
        set high $value
      }
      foreach side {low high} {
        if {[set $side] ne ""} { set $side [expr {[set $side] * $::scale}] }
      }
      foreach object $objects { lappend ::latencies $object $low $high }
    }
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  $reader eval $text
  set latencies [$reader eval { set latencies }]
  set clocks [$reader eval { set clocks }]
  interp delete $reader
  set window [dict create scan_clk {0 0} core_clk {0 0}]
  set found 0
  foreach {object low high} $latencies {
    # a clock of one port states that port's window
    if {[lindex $object 0] eq "clock" && [llength $object] == 2} {
      set ports [expr {[dict exists $clocks [lindex $object 1]] ? [dict get $clocks [lindex $object 1]] : {}}]
      if {[llength $ports] != 1} continue
      set object [lindex $ports 0]
    }
    if {![dict exists $window $object]} continue
    if {$low eq "" && $high eq ""} { error "$file: set_clock_latency -source on $object gives no value" }
    lassign [dict get $window $object] old_low old_high
    dict set window $object [list [expr {$low eq "" ? $old_low : $low}] [expr {$high eq "" ? $old_high : $high}]]
    incr found
  }
  if {!$found} { error "$file states no source latency on the scan_clk or core_clk port" }
  lassign [dict get $window scan_clk] scan_low scan_high
  lassign [dict get $window core_clk] core_low core_high
  list [expr {$scan_low - $core_high}] [expr {$scan_high - $core_low}]
}

# one report from the parts of every corner, and the window against the lane's capture constraints
proc write_report {} {
  global folder corners clock_format scan_format dash root
  foreach mode {func shift} {
    foreach corner $corners {
      set part $folder/${mode}_[corner_name $corner].txt
      if {![file readable $part]} { error "part $part missing, its session did not finish" }
    }
  }
  set table [open $folder/clock.txt w]
  puts $table [report_title clock_report.tcl clock-report "flat timing, [join [lmap corner $corners { corner_name $corner }] {, }], ps"]
  puts $table "# func mode, limits at every corner: rclk insertion $::rclk_insertion from the lane pin and skew $::rclk_skew\
    in each lane, core_clk insertion $::core_insertion from the top pin and skew $::core_skew across the partitions"
  puts $table "# pin: at the cells behind the partition's clock pin, from the clock's port;\
    insertion: from the partition's pin to its registers; latency: from the port to the registers"
  puts $table [format $clock_format corner clock partition sinks pin_min pin_max insert_min insert_max lat_min lat_max skew check]
  foreach corner $corners {
    set channel [open $folder/func_[corner_name $corner].txt]
    puts -nonewline $table [read $channel]
    close $channel
  }

  puts $table ""
  puts $table "# shift mode (test_mode high): scan_clk at the cells behind each lane's core_clk and scan_clk pins, from the scan_clk port;"
  puts $table "# early and late are the scan_clk pin less the core_clk pin, from the early and the late arrivals"
  puts $table [format $scan_format corner partition core_min core_max scan_min scan_max early late]
  set low ""
  set high ""
  foreach corner $corners {
    set channel [open $folder/shift_[corner_name $corner].txt]
    set text [read $channel]
    close $channel
    foreach line [split [string trimright $text] \n] {
      if {[regexp {^(\S+)\s+window\s+(\S+)\s+(\S+)$} $line -> name first last]} {
        puts $table [format $scan_format $name window $dash $dash $dash $dash $first $last]
        if {$low eq "" || $first < $low} { set low $first }
        if {$high eq "" || $last > $high} { set high $last }
      } else {
        puts $table $line
      }
    }
  }
  if {$low eq ""} { error "no scan_clk window in the shift parts" }

  puts $table ""
  puts $table "# window of every corner as the lane's source latency of scan_clk against core_clk"
  foreach side {min max} value [list $low $high] {
    set line [format "set_clock_latency -source -%s %.1f \[get_ports scan_clk\]" $side $value]
    puts $table $line
    puts "CLOCK $line"
  }

  # The capture constraints of the lane come with release 1.0.1, so the window is compared once they
  # exist or when capture_sdc names a file. A named file that cannot be read fails.
  set capture_sdc [option capture_sdc ""]
  if {$capture_sdc eq "" && [file exists $root/constraints/rxmd_lane_capture.sdc]} {
    set capture_sdc $root/constraints/rxmd_lane_capture.sdc
  }
  if {$capture_sdc eq ""} {
    set line "window not compared: no constraints/rxmd_lane_capture.sdc in this checkout"
  } else {
    if {![file readable $capture_sdc]} { error "capture constraints $capture_sdc not readable" }
    lassign [stated_window $capture_sdc] stated_low stated_high
    set passed [expr {$low >= $stated_low && $high <= $stated_high}]
    set line [format "window %.1f to %.1f, %s states %.1f to %.1f, %s" $low $high \
      [file tail $capture_sdc] $stated_low $stated_high [expr {$passed ? "PASS" : "FAIL"}]]
    if {!$passed} {
      problem [format "scan_clk window %.1f to %.1f ps outside %.1f to %.1f ps of %s" $low $high $stated_low $stated_high $capture_sdc]
    }
  }
  puts $table "# $line"
  note $line
  close $table
  note "report $folder/clock.txt"
}

run_checked {
  file mkdir $folder
  if {$mode eq "report"} {
    write_report
  } else {
    load_design
    # a session that stops leaves no part, so the report cannot take half of one
    set part $folder/${mode}_[corner_name $corner].txt
    set channel [open $part.partial w]
    if {$mode eq "func"} {
      clock_part $channel
      note "limits: rclk $rclk_insertion ps insertion, $rclk_skew ps skew; core_clk $core_insertion ps insertion, $core_skew ps skew"
    } else {
      scan_part $channel
    }
    close $channel
    file rename -force $part.partial $part
  }
}
