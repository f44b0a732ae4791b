set root [file normalize [file join [file dirname [info script]] ..]]
set problems {}
set started [clock seconds]

# settings come from TIMING_* variables, which scripts/timing_run sets from name=value arguments
proc option {name default} {
  set variable TIMING_[string toupper $name]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

proc problem {text} {
  lappend ::problems $text
  puts "FAIL  $text"
}

proc note {text} {
  puts "INFO  $text"
}

proc check_value {name value limit {sense max}} {
  if {$sense eq "max" ? $value > $limit : $value < $limit} {
    problem [format "%s %.1f ps, limit %s %.1f ps" $name $value $sense $limit]
    return 0
  }
  return 1
}

# A script that stops on an error has not checked anything, so the error is a failure.
proc run_checked {body} {
  if {[catch {uplevel #0 $body} message]} {
    problem "stopped: $message"
  }
  set seconds [expr {[clock seconds] - $::started}]
  if {[llength $::problems]} {
    puts "RESULT FAIL, [llength $::problems] problem(s), $seconds s"
    exit 1
  }
  puts "RESULT PASS, $seconds s"
  exit 0
}

proc captured {body {echo 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$echo} { puts -nonewline $text }
  if {$failed} {
    error $message
  }
  return $text
}

set results [file normalize [option results $root/build/orfs/results/asap7]]
set mode [option mode func]
set corner [option corner slow]
set out [file normalize [option out $root/build/timing]]
set top_netlist [option top_netlist $results/rxmd_top/base/6_final.v]
set lane_netlist [option lane_netlist $results/rxmd_lane/base/6_final.v]
set top_spef [option top_spef $results/rxmd_top/base/6_final.spef]
set lane_spef [option lane_spef $results/rxmd_lane/base/6_final.spef]
set lane_count [option lanes 8]
set unannotated_max [option unannotated_max 10]
file mkdir $out

proc corner_name {corner} {
  if {$corner ni {slow typical fast}} { error "corner $corner, expected slow, typical or fast" }
  dict get {slow SS typical TT fast FF} $corner
}

# the cell libraries of one corner, and the memories' typical views, which the SDC derates
proc read_corner_libraries {corner} {
  set process [corner_name $corner]
  set platform [option platform $::env(FLOW_HOME)/platforms/asap7]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  lappend files fakeregfile_128x64.lib fakeram_256x64.lib
  foreach file $files {
    if {![file readable $platform/lib/NLDM/$file]} { error "library $platform/lib/NLDM/$file not readable" }
    read_liberty $platform/lib/NLDM/$file
  }
}

proc expected_lanes {} {
  set names {}
  for {set index 0} {$index < $::lane_count} {incr index} { lappend names u_lane$index }
  return $names
}

proc load_design {} {
  global root mode corner out top_netlist lane_netlist top_spef lane_spef lane_count unannotated_max lanes
  if {$mode ni {func shift capture}} { error "mode $mode, expected func, shift or capture" }
  sta::set_thread_count [option threads 4]
  set_cmd_units -time ps -capacitance fF -distance um

  # libraries, one corner a session
  read_corner_libraries $corner

  # netlists
  foreach file [list $lane_netlist $top_netlist] {
    if {![file readable $file]} { error "netlist $file not readable" }
    read_verilog $file
  }
  set text [captured { link_design rxmd_top }]
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} { problem "link: $line" }
  }
  set lanes [lsort -dictionary [lmap cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] ne "rxmd_lane"} continue
    get_full_name $cell
  }]]
  if {[llength $lanes] != $lane_count} {
    problem "[llength $lanes] rxmd_lane instances in $top_netlist ($lanes), expected $lane_count"
  }
  foreach lane [expected_lanes] {
    if {$lane ni $lanes} { problem "lane $lane missing from $top_netlist" }
  }
  note "netlists $lane_netlist $top_netlist, lanes $lanes"

  # parasitics
  # The top goes first, because a top-level read replaces a net's network while a read with -path adds the
  # lane side of a boundary net to the network that the top read made.
  if {![file readable $top_spef]} {
    problem "top SPEF $top_spef not readable"
  } else {
    read_spef $top_spef
  }
  foreach lane $lanes {
    regexp {(\d+)$} $lane -> index
    set file [option lane_spef_$index $lane_spef]
    if {![file readable $file]} {
      problem "no SPEF for $lane: $file not readable"
      continue
    }
    read_spef -path $lane $file
    note "SPEF $lane $file"
  }
  check_annotation $unannotated_max

  # constraints
  source [file join $root scripts timing_flat_sdc.tcl]
  set sdc $out/flat_$mode.sdc
  write_flat_sdc $mode $sdc
  read_mode_constraints $sdc $mode
  note "mode $mode, corner $corner, SDC $sdc"

  # Pin arrival properties are read only after a full update, and OpenSTA crashes on them before it.
  captured { report_checks -path_delay min_max -group_path_count 1 } 0
  note "design loaded and timed, [expr {[clock seconds] - $::started}] s"
}

# Reads a mode's constraints with propagated clocks; port budgets count from the mean arrival of the
# built tree. OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every
# gated register untimed in shift mode, so scan_en is left free there and the gated registers are timed too.
proc read_mode_constraints {sdc mode} {
  set ::clock_tree_built 1
  set text [captured { read_sdc $sdc }]
  foreach line [split $text \n] {
    if {[regexp -nocase {warning|error} $line]} { problem "SDC: $line" }
  }
  set_propagated_clock [all_clocks]
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
}

# Drivers without a load (unused macro outputs, dummy clock loads, left-over buffers) need no parasitics.
proc check_annotation {limit} {
  set text [captured { report_parasitic_annotation -report_unannotated } 0]
  if {![regexp {Found (\d+) unannotated drivers} $text -> total]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation gave no counts"
  }
  set section ""
  set loaded {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set section [expr {$part eq "" ? "none" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$section ne "none" || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found"
    }
    if {$net eq "" || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend loaded $name }
  }
  note "parasitics: $total drivers unannotated, [llength $loaded] of them with loads, $partial partially annotated"
  foreach name [lrange $loaded 0 19] { note "  unannotated with loads: $name" }
  if {[llength $loaded] + $partial > $limit} {
    problem "[llength $loaded] unannotated and $partial partially annotated nets with loads, limit $limit"
  }
}

# clock pins of the registers and memories that a clock reaches
proc clock_sinks {clock} {
  set pins [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]]
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {![get_property $pin is_register_clock]} continue
      if {$clock in [pin_clocks $pin]} { lappend pins $pin }
    }
  }
  return $pins
}

# clocks whose source is in the fan-in of a pin, for pins that all_registers does not cover
proc pin_clocks {pin} {
  set starts [lmap start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] { get_full_name $start }]
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] in $starts} { lappend found [get_name $clock] }
    }
  }
  return [lsort -unique $found]
}

# {pin min max} of the rising clock at each pin, in ps, with the derates of the session
proc latencies {pins} {
  lmap pin $pins {
    list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
}

# the leaf pins inside a lane that a lane port drives
proc port_loads {lane port} {
  set net [get_nets -quiet $lane/$port]
  if {$net eq ""} { error "no net at $lane/$port" }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} { error "$lane/$port drives no pin inside the lane" }
  return $loads
}

proc lowest {rows column} { tcl::mathfunc::min {*}[lmap row $rows { lindex $row $column }] }
proc highest {rows column} { tcl::mathfunc::max {*}[lmap row $rows { lindex $row $column }] }

# rows of the pins inside one lane
proc inside {rows lane} {
  lmap row $rows { if {![string match $lane/* [lindex $row 0]]} continue; set row }
}

# One clock in one lane, in ps from the clock's source: the arrival at the cells behind the lane pin, since
# a hierarchical pin has no arrival of its own, and at the lane's registers. Skew is the spread of the late
# arrivals at the registers.
proc lane_clock {lane port rows} {
  set sinks [inside $rows $lane]
  if {![llength $sinks]} { error "the clock at $lane/$port reaches no register in $lane" }
  set entry [latencies [port_loads $lane $port]]
  set figures [dict create sinks [llength $sinks] entry_min [lowest $entry 1] entry_max [highest $entry 2] \
    top_min [lowest $sinks 1] top_max [highest $sinks 2] skew [expr {[highest $sinks 2] - [lowest $sinks 2]}]]
  dict set figures pin_min [expr {[dict get $figures top_min] - [dict get $figures entry_min]}]
  dict set figures pin_max [expr {[dict get $figures top_max] - [dict get $figures entry_max]}]
  return $figures
}

# first line of a report, which names its script and the run it was made from
proc report_title {script target what} {
  set run [option run ""]
  set source [expr {$run eq "" ? "the build of this checkout" : "run $run"}]
  format "# generated by scripts/%s (make %s) on %s, %s" $script $target $source $what
}
