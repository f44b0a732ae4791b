# The flat SDC is the top SDC as written plus the lane SDC's exceptions for every lane instance, with each
# lane name resolved to leaf names here, so that a name which matches nothing stops the run.

# the lane SDC's exceptions and clocks, read in an interpreter of its own without a design
proc read_sdc_commands {file} {
  set reader [interp create]
  $reader eval {
    set exceptions {}
    set clocks {}
    proc unknown {args} { return "" }
    proc source {args} {}
    proc objects {kind arguments} {
      set quiet 0
      set patterns {}
      foreach word $arguments {
        switch -glob -- $word {
          -quiet { set quiet 1 }
          -* { error "get_$kind $word is not handled" }
          default { lappend patterns {*}$word }
        }
      }
      list @objects $kind $quiet $patterns
    }
    foreach kind {cells pins ports clocks nets} {
      proc get_$kind {args} "objects $kind \$args"
    }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing} {
      proc $command {args} "lappend ::exceptions \[list $command {*}\$args\]"
    }
    proc create_clock {args} {
      set name ""
      set sources {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word eq "-name"} {
          set name [lindex $args [incr i]]
        } elseif {[lindex $word 0] eq "@objects"} {
          set sources [lindex $word 3]
        } elseif {[string match -* $word] && $word ni {-add}} {
          incr i
        }
      }
      if {$name eq ""} { set name [lindex $sources 0] }
      lappend ::clocks $name $sources
    }
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  $reader eval $text
  set found [list [$reader eval { set exceptions }] [$reader eval { set clocks }]]
  interp delete $reader
  return $found
}

# top clock of each lane clock, found as the clock source port in the fan-in of the lane's clock port
proc lane_clock_map {lane lane_clocks top_clocks} {
  set map {}
  dict for {name ports} $lane_clocks {
    set found {}
    foreach port $ports {
      set starts [get_fanin -to [port_loads $lane $port] -flat -startpoints_only -trace_arcs all]
      set names [lmap pin $starts { get_full_name $pin }]
      dict for {top sources} $top_clocks {
        foreach source $sources {
          if {$source in $names && $top ni $found} { lappend found $top }
        }
      }
    }
    if {[llength $found] == 1} {
      dict set map $name [lindex $found 0]
    } else {
      dict set map $name [list ambiguous $found]
    }
  }
  return $map
}

proc flat_objects {token lane clock_map} {
  lassign $token - kind quiet patterns
  set names {}
  foreach pattern $patterns {
    switch $kind {
      clocks {
        if {![dict exists $clock_map $pattern] || [lindex [dict get $clock_map $pattern] 0] eq "ambiguous"} {
          error "lane clock $pattern has no single top clock at $lane ([expr {[dict exists $clock_map $pattern] ? [dict get $clock_map $pattern] : {}}])"
        }
        lappend names [dict get $clock_map $pattern]
        continue
      }
      cells { set found [get_cells -quiet $lane/$pattern] }
      pins { set found [get_pins -quiet $lane/$pattern] }
      ports {
        set kind pins
        set found [get_pins -quiet $lane/$pattern]
      }
      nets { set found [get_nets -quiet $lane/$pattern] }
    }
    if {![llength $found] && !$quiet} {
      error "lane SDC name $pattern ($kind) matches nothing in $lane"
    }
    foreach object $found { lappend names [get_full_name $object] }
  }
  if {![llength $names]} { return "" }
  if {[llength $names] == 1} { return "\[get_$kind [list [lindex $names 0]]\]" }
  return "\[get_$kind \{\n    [join [lmap name $names { list $name }] "\n    "]\}\]"
}

proc write_flat_sdc {mode file} {
  global root lanes
  set top_sdc [option top_sdc $root/constraints/rxmd_top_$mode.sdc]
  set lane_sdc [option lane_sdc $root/constraints/rxmd_lane_$mode.sdc]
  foreach sdc [list $top_sdc $lane_sdc] {
    if {![file readable $sdc]} { error "SDC $sdc not readable" }
  }
  lassign [read_sdc_commands $top_sdc] - top_clocks
  lassign [read_sdc_commands $lane_sdc] exceptions lane_clocks

  set channel [open $top_sdc]
  set text [read $channel]
  close $channel
  set lines [list [string trimright $text] ""]
  set written 0
  foreach lane $lanes {
    set clock_map [lane_clock_map $lane $lane_clocks $top_clocks]
    lappend lines "# $lane, exceptions of [file tail $lane_sdc]"
    foreach exception $exceptions {
      set words {}
      set empty 0
      foreach word $exception {
        if {[lindex $word 0] eq "@objects"} {
          set word [flat_objects $word $lane $clock_map]
          if {$word eq ""} { set empty 1 }
        }
        lappend words $word
      }
      # an exception on -quiet objects that are absent was conditional in the lane SDC
      if {$empty} continue
      lappend lines [join $words " "]
      incr written
    }
    lappend lines ""
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  note "flat SDC $file: [file tail $top_sdc] and [llength $exceptions] exceptions of [file tail $lane_sdc] for [llength $lanes] lanes, $written written"
}
