source [file join [file dirname [info script]] timing_load.tcl]

set gray_delay [option gray_delay 600]
set gray_spread [option gray_spread 150]

# the text between the parenthesis at start and its match
proc parenthesized {text start} {
  set depth 0
  for {set i $start} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      ( { incr depth }
      ) { if {[incr depth -1] == 0} { return [list [string range $text [expr {$start + 1}] [expr {$i - 1}]] $i] } }
    }
  }
  error "unbalanced parenthesis"
}

# instances of every RTL module: {module {instance module parameters connections} ...}
proc rtl_instances {folder} {
  set found {}
  foreach file [glob -directory $folder *.v] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text "" text
    regsub -all {/\*.*?\*/} $text "" text
    if {![regexp {module\s+(\w+)} $text -> module]} continue
    dict set found $module {}
    foreach statement [split $text ";"] {
      if {![regexp {^\s*(rxmd_\w+)\s*(.*)$} $statement -> child rest]} continue
      set parameters ""
      if {[string index $rest 0] eq "#"} {
        lassign [parenthesized $rest [string first ( $rest]] parameters end
        set rest [string range $rest [expr {$end + 1}] end]
      }
      if {![regexp {^\s*(\w+)\s*\((.*)\)\s*$} $rest -> instance connections]} continue
      dict lappend found $module [list $instance $child $parameters $connections]
    }
  }
  return $found
}

# multi-bit rxmd_sync instances under a module, as {path width source}
proc rtl_buses {instances module prefix} {
  set buses {}
  foreach entry [dict get $instances $module] {
    lassign $entry instance child parameters connections
    if {$child eq "rxmd_sync"} {
      set width 1
      regexp {\.WIDTH\s*\(\s*(\d+)\s*\)} $parameters -> width
      if {$width > 1 && [regexp {\.d\s*\(\s*(\w+)\s*\)} $connections -> source]} {
        lappend buses [list $prefix$instance $width [string trimright $prefix /] $source]
      }
    } elseif {[dict exists $instances $child]} {
      lappend buses {*}[rtl_buses $instances $child $prefix$instance/]
    }
  }
  return $buses
}

proc data_pin {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} { return $pin }
  }
  error "[get_full_name $cell] has no D pin"
}

proc clock_pin {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  error "[get_full_name $cell] has no clock pin"
}

run_checked {
  if {$mode ne "func" || $corner ne "slow"} { error "the hand-off is measured in the func mode at the slow corner" }

  # buses expected from the RTL, every multi-bit synchronizer of the lane
  set instances [rtl_instances $root/rtl]
  foreach bus [rtl_buses $instances rxmd_top ""] {
    if {![string match u_lane* [lindex $bus 0]]} { problem "multi-bit synchronizer [lindex $bus 0] at the top is not covered" }
  }
  set expected {}
  foreach bus [rtl_buses $instances rxmd_lane ""] {
    lassign $bus path width module_path source
    if {![string match -nocase *gray* $source]} {
      problem "multi-bit synchronizer $path takes $source, which is not named as a Gray code"
      continue
    }
    lappend expected $bus
    note "RTL Gray bus $path, $width bits from $module_path/$source"
  }
  if {![llength $expected]} { error "no Gray bus found in the RTL" }

  load_design
  set folder $out/gray
  file mkdir $folder
  set table [open $folder/gray.txt w]
  puts $table [report_title gray_report.tcl gray-report "flat timing, func mode, SS, ps"]
  puts $table "# limits: $gray_delay from the launch flop's clock pin to the first synchronizer flop's D pin,\
    $gray_spread of spread between the arrivals of one bus"
  set format "%-8s %-26s %3s %-44s %9s %9s"
  puts $table [format $format lane bus bit launch delay_ps arrival_ps]

  set core_rows [latencies [clock_sinks core_clk]]
  foreach lane [expected_lanes] {
    regexp {(\d+)$} $lane -> index
    if {$lane ni $lanes} {
      puts $table "# $lane missing"
      continue
    }

    # the lane's clocks
    if {[catch {
      set rclk [lane_clock $lane rclk [latencies [clock_sinks rclk$index]]]
      set core [lane_clock $lane core_clk $core_rows]
    } message]} {
      problem $message
      set clocks "clocks not measured"
    } else {
      set clocks [format "rclk%s from the lane pin %.1f to %.1f, skew %.1f; core_clk from the top pin to the lane pin %.1f to %.1f,\
        to the lane's registers %.1f to %.1f, skew %.1f" $index \
        {*}[lmap key {pin_min pin_max skew} { dict get $rclk $key }] \
        {*}[lmap key {entry_min entry_max top_min top_max skew} { dict get $core $key }]]
    }
    puts "GRAY $lane $clocks"
    puts $table "# $lane $clocks"

    # synchronizers in the netlist, grouped by instance
    set found {}
    foreach cell [get_cells -quiet $lane/*sync/stage1*] {
      set name [get_full_name $cell]
      if {[regexp {^(.*)/stage1\[(\d+)\]} $name -> path bit]} {
        dict set found $path $bit $cell
      }
    }
    foreach path [dict keys $found] {
      set relative [string range $path [string length $lane/] end]
      if {$relative ni [lmap bus $expected { lindex $bus 0 }]} {
        problem "multi-bit synchronizer $path is not a Gray bus of the RTL"
      }
    }

    foreach bus $expected {
      lassign $bus path width module_path source
      if {![dict exists $found $lane/$path]} {
        problem "$lane: Gray bus $path not found in the netlist"
        puts $table "# $lane $path missing"
        continue
      }
      set before [llength $problems]
      set bits [dict get $found $lane/$path]
      if {[dict size $bits] != $width} {
        problem "$lane: $path has [dict size $bits] first-stage flops, the RTL has $width"
      }
      set arrivals {}
      set delays {}
      for {set bit 0} {$bit < $width} {incr bit} {
        if {![dict exists $bits $bit]} {
          problem "$lane: $path bit $bit has no first-stage flop"
          puts $table [format $format $lane $path $bit missing - -]
          continue
        }
        set data [data_pin [dict get $bits $bit]]
        set starts [get_fanin -to $data -flat -startpoints_only -trace_arcs enabled]
        # a register start point is its clock pin
        set registers [lsort -unique [lmap start $starts {
          if {[get_property $start is_port]} continue
          get_full_name [get_cells -of_objects $start]
        }]]
        set launch [lindex $registers 0]
        if {[llength $starts] != 1 || ![string match "[join [concat $lane $module_path $source] /]\\\[$bit\\\]*" $launch]} {
          problem "$lane: $path bit $bit is reached from [lmap start $starts { get_full_name $start }], not only from $module_path/$source\[$bit\]"
          if {$launch eq ""} {
            puts $table [format $format $lane $path $bit "no launch flop" - -]
            continue
          }
        }
        set launch_clock [get_property [clock_pin [get_cells $launch]] arrival_max_rise]
        set arrival [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
        set delay [expr {$arrival - $launch_clock}]
        lappend arrivals $arrival
        lappend delays $delay
        puts $table [format $format $lane $path $bit $launch [format %.1f $delay] [format %.1f $arrival]]
        check_value "$lane $path bit $bit launch flop to first synchronizer flop" $delay $gray_delay
      }
      if {![llength $arrivals]} continue
      set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      check_value "$lane $path bit-to-bit arrival spread" $spread $gray_spread
      set passed [expr {[llength $problems] == $before}]
      set line [format "%s %s %d of %d bits, delay %.1f to %.1f ps, arrival spread %.1f ps, %s" $lane $path [llength $arrivals] \
        $width [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $spread [expr {$passed ? "PASS" : "FAIL"}]]
      puts "GRAY $line"
      puts $table "# $line"
    }
  }
  close $table
  note "limits: $gray_delay ps launch to first synchronizer flop, $gray_spread ps spread"
  note "report $folder/gray.txt"
}
