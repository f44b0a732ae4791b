set root [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(TREE_CORNER)] ? $::env(TREE_CORNER) : "slow"}]
set mode [expr {[info exists ::env(TREE_MODE)] ? $::env(TREE_MODE) : "func"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "$root/build/top-flow/lane"}]
set process [dict get {slow SS typical TT fast FF} $corner]

# libraries
suppress_message STA 1212
foreach vt {RVT LVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $lane_views/rxmd_lane_$corner.lib
read_db $::env(TREE_ODB)

# parasitics, from TREE_SPEF, the global route (TREE_PARASITICS global_routing) or the placement
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
} elseif {[info exists ::env(TREE_PARASITICS)] && $::env(TREE_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $root/constraints/rxmd_top_$mode.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF
sta::worst_slack_cmd max

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc arrival {pin side} {
  if {![string match _*_p_Pin $pin]} { set pin [get_pins $pin] }
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise} {
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] { lappend found $time }
  }
  if {![llength $found]} { return "" }
  return [tcl::mathfunc::$side {*}$found]
}

# lane clock tree paths from the view, rise edge
proc tree_path {port type} {
  set channel [open $::lane_views/rxmd_lane_$::corner.lib]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -glob $lines "*pin(\"$port\")*"]
  set at [lsearch -start $start -glob $lines "*timing_type : $type;*"]
  regexp {values\("([0-9.]+)"\)} [lindex $lines [expr {$at + 2}]] -> value
  return $value
}
set clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]
set lane_min [tree_path core_clk min_clock_tree_path]
set lane_max [tree_path core_clk max_clock_tree_path]
puts "TREE corner $corner mode $mode clock $clock lane view core_clk tree path $lane_min to $lane_max ps"

# arrival at the lane pins
set late_all {}
set worst_insertion 0
foreach lane [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rxmd_lane" *] { get_full_name $cell }]] {
  set line "LANE $lane"
  foreach port {core_clk scan_clk} {
    set early [arrival $lane/$port min]
    set late [arrival $lane/$port max]
    if {$early eq ""} { append line [format "  %s -" $port]; continue }
    append line [format "  %s %s %s" $port [ps $early] [ps $late]]
  }
  set early [arrival $lane/core_clk min]
  set late [arrival $lane/core_clk max]
  if {$early ne ""} {
    set inside_max [expr {$late * 1e12 + $lane_max}]
    append line [format "  registers %.1f %.1f" [expr {$early * 1e12 + $lane_min}] $inside_max]
    lappend late_all $inside_max
    set worst_insertion [expr {max($worst_insertion, $inside_max)}]
  }
  puts $line
}

# top registers and memories
set top_early {}
set top_late {}
set slews {}
foreach pin [get_pins [all_registers -clock [get_clocks $clock] -clock_pins]] {
  set name [get_full_name $pin]
  set instance [get_cells -of_objects $pin]
  set ref [get_property $instance ref_name]
  if {$ref eq "rxmd_lane"} continue
  set early [arrival $pin min]
  set late [arrival $pin max]
  if {$early eq ""} continue
  if {[string match fake* $ref]} {
    puts "MEMORY $name [ps $early] [ps $late]"
  }
  lappend top_early [list [expr {$early * 1e12}] $name]
  lappend top_late [list [expr {$late * 1e12}] $name]
}
foreach pin [get_pins [all_registers -clock_pins]] {
  set vertex [lindex [$pin vertices] 0]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  lappend slews [list $slew [get_full_name $pin]]
}
set top_early [lsort -real -index 0 $top_early]
set top_late [lsort -real -index 0 $top_late]
set slews [lsort -real -decreasing -index 0 $slews]
set over [llength [lmap entry $slews { if {[lindex $entry 0] <= 60} continue; set entry }]]
puts [format "TOP registers %d, early %.1f (%s), late %.1f to %.1f (%s)" [llength $top_late] \
  {*}[lindex $top_early 0] [lindex $top_late 0 0] {*}[lindex $top_late end]]
foreach entry $top_late { lappend late_all [lindex $entry 0] }
set worst_insertion [expr {max($worst_insertion, [lindex $top_late end 0])}]
puts [format "INSERTION %s max %.1f, skew across partitions %.1f" $clock $worst_insertion \
  [expr {[tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$late_all]}]]
puts [format "SLEW worst %.1f at %s, %d of %d clock pins over 60 ps" {*}[lindex $slews 0] $over [llength $slews]]

# port registers against the mean arrival, as sign-off measures them
if {$mode eq "func"} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [lindex [dict values $means] 0]
  set ports [get_ports {ll_ready ll_data* ll_flag* ll_valid}]
  set registers {}
  foreach pin [get_pins [all_registers -clock [get_clocks core_clk] -clock_pins]] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  set found {}
  foreach start [get_fanin -to [get_ports {ll_data* ll_flag* ll_valid}] -flat -startpoints_only] {
    set cell [get_full_name [get_cells -quiet -of_objects $start]]
    if {[dict exists $registers $cell]} { dict set found [dict get $registers $cell] 1 }
  }
  foreach end [get_fanout -from [get_ports ll_ready] -flat -endpoints_only] {
    set cell [get_full_name [get_cells -quiet -of_objects $end]]
    if {[dict exists $registers $cell]} { dict set found [dict get $registers $cell] 1 }
  }
  set worst 0
  set worst_pin ""
  set count 0
  dict for {pin -} $found {
    if {![dict exists $pins [get_pins $pin]]} continue
    set latency [lindex [dict values [dict get $pins [get_pins $pin]]] 0]
    set off [expr {abs($latency - $mean) * 1e12}]
    if {$off > 50} { incr count }
    if {$off > $worst} { set worst $off; set worst_pin $pin }
  }
  puts [format "PORTS mean %.1f, %d port registers, worst %.1f from the mean at %s, %d over 50 ps" \
    [expr {$mean * 1e12}] [dict size $found] $worst $worst_pin $count]
}

# slack
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set paths [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0
  foreach path $paths { set total [expr {$total + [$path slack]}] }
  set end ""
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set end "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
  puts [format "SLACK %s %s %s worst %s ps, %d endpoints failing, total %s ps %s" $mode $corner \
    [dict get {max setup min hold} $side] [ps $worst] [llength $paths] [ps $total] $end]
}
