proc reset_stage_index {prefix inst} {
  set name [$inst getName]
  if {[string first $prefix $name] != 0 || ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    return -1
  }
  if {![regexp {^stage\\?\[(\d+)\\?\]} [string range $name [string length $prefix] end] -> index]} {
    return -1
  }
  return $index
}

# reset synchronizer flops whose D pin is on a net, through buffers, delay cells and inverters
proc reset_stage_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match DFFASRHQN* $master] && $pin eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Each reset synchronizer is a list of its scan mux and its stages from the first to the last. The
# stages are taken by name and must match the wiring, so a renamed or rewired stage stops the flow.
proc reset_segments {block} {
  set muxes {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match */u_scan_mux [$inst getName]]} {
      lappend muxes $inst
    } elseif {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  set segments {}
  set claimed 0
  foreach mux $muxes {
    set prefix [string range [$mux getName] 0 end-[string length u_scan_mux]]
    set indexed {}
    foreach flop $flops {
      set index [reset_stage_index $prefix $flop]
      if {$index >= 0} {
        lappend indexed [list $index $flop]
      }
    }
    set stages {}
    foreach item [lsort -integer -index 0 $indexed] {
      lassign $item index flop
      if {$index != [llength $stages]} {
        error "reset segments: [$mux getName] has no stage [llength $stages]"
      }
      lappend stages $flop
    }
    if {[llength $stages] < 2} {
      error "reset segments: [$mux getName] has [llength $stages] stages"
    }

    set previous [[$mux findITerm Y] getNet]
    foreach stage $stages {
      if {[reset_stage_loads $previous] ne [list $stage]} {
        error "reset segments: [$stage getName] does not take its D from the stage before it"
      }
      set previous [[$stage findITerm QN] getNet]
    }
    incr claimed [llength $stages]
    lappend segments [list $mux $stages]
  }

  if {$claimed != [llength $flops]} {
    error "reset segments: [expr {[llength $flops] - $claimed}] reset synchronizer flops have no scan mux"
  }
  return $segments
}
