set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# hold repair in the lane may use the HB delay cells
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the next chain element on a net, looking through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
      lappend found $iterm
    } elseif {[string match */u_scan_mux [$inst getName]] && $pin eq "B"} {
      lappend found $iterm
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found $iterm
    } elseif {[is_buffer $inst]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc next_scan_load {net} {
  set loads [scan_loads $net]
  if {[llength $loads] != 1} {
    error "scan chains: net [$net getName] reaches [llength $loads] chain loads instead of one"
  }
  return [lindex $loads 0]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

source [file join [file dirname [info script]] .. common reset_segments.tcl]

proc item_flops {inst} {
  expr {[dict exists $::scan_segments $inst] ? [llength [dict get $::scan_segments $inst]] : 1}
}

# lane chain lengths, traced in the database the lane views come from
if {[info exists ::env(LANE_ODB)]} {
  set lane_odb $::env(LANE_ODB)
} else {
  set lane_results [file normalize $::env(RESULTS_DIR)/../../rxmd_lane/base]
  set lane_odb $lane_results/4_cts.odb
  if {![file exists $lane_odb]} {
    set lane_odb $lane_results/3_place.odb
  }
}
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_odb
set lane_block [[$lane_db getChip] getBlock]
set lane_segments [dict create]
foreach segment [reset_segments $lane_block] {
  dict set lane_segments {*}$segment
}
set lane_chain_length [dict create]
foreach bterm [$lane_block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set flops 0
  set load [next_scan_load [$bterm getNet]]
  while {[string match *_p_odb__dbITerm $load]} {
    set inst [$load getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
      set load [next_scan_load [[$inst findITerm QN] getNet]]
    } elseif {[dict exists $lane_segments $inst]} {
      incr flops [llength [dict get $lane_segments $inst]]
      set load [next_scan_load [[[lindex [dict get $lane_segments $inst] end] findITerm QN] getNet]]
    } else {
      set load [next_scan_load [[$inst findITerm Q] getNet]]
    }
  }
  if {[$load getName] ne "scan_out\[$chain\]"} {
    error "scan chains: lane chain $chain ends on [$load getName]"
  }
  dict set lane_chain_length $chain $flops
}
odb::dbDatabase_destroy $lane_db
puts "scan chains: lane chains from $lane_odb, [join [lmap {chain flops} [lsort -stride 2 -integer $lane_chain_length] {set flops}] { }] flops"

# lane part of every top chain, from the scan_in port to the lane pin that leads to scan_out
set chains 0
set lane_part [dict create]
set lane_exit [dict create]
set chain_end_port [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chains
  set flops 0
  set load [next_scan_load [$bterm getNet]]
  while {[string match *_p_odb__dbITerm $load]} {
    if {![[[$load getInst] getMaster] isBlock]} {
      error "scan chains: top chain $chain already passes [[$load getInst] getName]"
    }
    regexp {\[(\d+)\]} [[$load getMTerm] getName] -> lane_chain
    incr flops [dict get $lane_chain_length $lane_chain]
    set exit [[$load getInst] findITerm "scan_out\[$lane_chain\]"]
    set load [next_scan_load [$exit getNet]]
  }
  dict set lane_part $chain $flops
  dict set lane_exit $chain $exit
  dict set chain_end_port $chain $load
}

# top scan flops and the clock that reaches each in functional mode
set top_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF\[HL\]* [[$inst getMaster] getName]]} {
    set clock [get_full_name [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]]
    lassign [centre [$inst getBBox]] x y
    lappend top_flops [list $inst $clock $x $y]
  }
}

# A reset synchronizer is one item at its scan mux, entered there and left from its last stage.
set ::scan_segments [dict create]
foreach segment [reset_segments $block] {
  lassign $segment mux stages
  dict set ::scan_segments $mux $stages
  set clock [get_full_name [get_property [sta::find_pin "[[lindex $stages end] getName]/CLK"] clocks]]
  lassign [centre [$mux getBBox]] x y
  lappend top_flops [list $mux $clock $x $y]
}

# lengths balanced over lane and top flops together
set top_total 0
foreach item $top_flops {
  incr top_total [item_flops [lindex $item 0]]
}
set total $top_total
dict for {chain flops} $lane_part {
  incr total $flops
}
set share [dict create]
foreach chain [lsort -integer [dict keys $lane_part]] {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set flops [expr {$length - [dict get $lane_part $chain]}]
  if {$flops < 0} {
    error "scan chains: lane part of chain $chain is longer than the balanced length $length"
  }
  dict set share $chain $flops
}

# Each chain takes the top flops at the x of its lane exit, west to east, so the chains of the
# outer lanes collect the flops above the lanes on their way to the centre column.
set chain_order [lmap item [lsort -integer -index 1 [lmap chain [dict keys $lane_part] {
  list $chain [lindex [centre [[dict get $lane_exit $chain] getBBox]] 0]
}]] {lindex $item 0}]
set top_flops [lsort -integer -index 2 $top_flops]

# A change of clock costs more than any path across the die, so the ordering keeps each clock's
# flops together and adds no lockup latch beyond the one per clock.
set die [$block getDieArea]
set ::scan_clock_penalty [expr {[$die dx] + [$die dy]}]

proc distance {a b} {
  lassign $a ca xa ya
  lassign $b cb xb yb
  set d [expr {abs($xa - $xb) + abs($ya - $yb)}]
  if {$ca ne "" && $cb ne "" && $ca ne $cb} {
    set d [expr {$d + $::scan_clock_penalty}]
  }
  return $d
}

# The clocks follow one another in the order of their nearest flop to the lane exit. Within
# each clock the flops are taken nearest neighbour first, then 2-opt shortens the whole path
# with both ends fixed.
proc order_flops {entry exit flops} {
  set groups [dict create]
  foreach item $flops {
    dict lappend groups [lindex $item 1] $item
  }
  set reach {}
  dict for {clock items} $groups {
    lappend reach [list $clock [tcl::mathfunc::min {*}[lmap item $items {distance $entry [lrange $item 1 3]}]]]
  }

  set path [list $entry]
  set here $entry
  foreach group [lsort -integer -index 1 $reach] {
    set left [dict get $groups [lindex $group 0]]
    while {[llength $left] > 0} {
      set best 0
      set best_distance [distance $here [lrange [lindex $left 0] 1 3]]
      for {set i 1} {$i < [llength $left]} {incr i} {
        set d [distance $here [lrange [lindex $left $i] 1 3]]
        if {$d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
      set here [lrange [lindex $left $best] 1 3]
      lappend path [lindex $left $best]
      set left [lreplace $left $best $best]
    }
  }
  lappend path $exit

  set points [lmap item $path {lrange $item end-2 end}]
  set last [expr {[llength $path] - 2}]
  for {set pass 0} {$pass < 100} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set before [expr {[distance [lindex $points [expr {$i - 1}]] [lindex $points $i]] \
                        + [distance [lindex $points $j] [lindex $points [expr {$j + 1}]]]}]
        set after [expr {[distance [lindex $points [expr {$i - 1}]] [lindex $points $j]] \
                       + [distance [lindex $points $i] [lindex $points [expr {$j + 1}]]]}]
        if {$after < $before} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lrange $path 1 end-1]
}

set next_flop 0
set chain_flops [dict create]
foreach chain $chain_order {
  set flops {}
  set taken 0
  while {$next_flop < [llength $top_flops] && ($taken < [dict get $share $chain] || $chain eq [lindex $chain_order end])} {
    lappend flops [lindex $top_flops $next_flop]
    incr taken [item_flops [lindex $top_flops $next_flop 0]]
    incr next_flop
  }
  dict set chain_flops $chain $flops
}

# A synchronizer's first stage that a slice leaves alone with its clock could only be followed by a
# lockup latch, so it joins the neighbouring chain that holds the rest of its clock's flops.
foreach chain $chain_order position [lsearch -all $chain_order *] {
  set flops [dict get $chain_flops $chain]
  foreach item $flops {
    set clock [lindex $item 1]
    if {![string match *_sync/stage1* [[lindex $item 0] getName]] || \
        [llength [lsearch -all -index 1 -exact $flops $clock]] > 1} {
      continue
    }
    set target ""
    foreach neighbour [list [lindex $chain_order [expr {$position - 1}]] [lindex $chain_order [expr {$position + 1}]]] {
      if {$neighbour ne "" && [llength [lsearch -all -index 1 -exact [dict get $chain_flops $neighbour] $clock]]} {
        set target $neighbour
        break
      }
    }
    if {$target eq ""} {
      error "scan chains: [[lindex $item 0] getName] is the only flop of its clock in chain $chain and its neighbours"
    }
    set index [lsearch -exact $flops $item]
    set flops [lreplace $flops $index $index]
    dict set chain_flops $chain $flops
    dict lappend chain_flops $target $item
    puts "scan chains: [[lindex $item 0] getName] moves from chain $chain to chain $target, beside its clock"
  }
}

set latch_count 0
foreach chain $chain_order {
  set exit_pin [dict get $lane_exit $chain]
  set port [dict get $chain_end_port $chain]
  set lane [$exit_pin getInst]
  set flops [dict get $chain_flops $chain]

  # ordered from the lane exit to the scan_out port
  set entry [list "" {*}[centre [$exit_pin getBBox]]]
  set exit [list "" {*}[centre [$port getBBox]]]
  set ordered [order_flops $entry $exit $flops]

  # a chain must not end on the first stage of a synchronizer
  for {set i [expr {[llength $ordered] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match *_sync/stage1* [[lindex $ordered $i 0] getName]]} {
      break
    }
  }
  set ordered [concat [lreplace $ordered $i $i] [list [lindex $ordered $i]]]

  # nor may a lockup latch take the output of a first stage, so such a flop swaps places with
  # the nearest earlier flop of its clock
  for {set i 0} {$i < [llength $ordered] - 1} {incr i} {
    set flop [lindex $ordered $i]
    set clock [lindex $flop 1]
    if {$clock eq [lindex $ordered [expr {$i + 1}] 1] || ![string match *_sync/stage1* [[lindex $flop 0] getName]]} {
      continue
    }
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      if {[lindex $ordered $j 1] ne $clock} {
        set j -1
        break
      }
      if {![string match *_sync/stage1* [[lindex $ordered $j 0] getName]]} {
        break
      }
    }
    if {$j >= 0} {
      lset ordered $i [lindex $ordered $j]
      lset ordered $j $flop
      continue
    }

    # alone in its run of the clock, the flop moves ahead of another flop of its clock in the chain
    set k -1
    foreach other $ordered {
      incr k
      if {[lindex $other 1] eq $clock && ![string match *_sync/stage1* [[lindex $other 0] getName]]} {
        break
      }
    }
    if {[lindex $ordered $k 1] ne $clock || [string match *_sync/stage1* [[lindex $ordered $k 0] getName]]} {
      error "scan chains: [[lindex $flop 0] getName] is the only flop of its clock before a lockup latch"
    }
    set ordered [lreplace $ordered $i $i]
    if {$k > $i} {
      incr k -1
    }
    set ordered [linsert $ordered $k $flop]
    set i -1
  }

  # Placement buffers between the lane exit and the port are removed, because the port is
  # driven from the end of the top part now.
  set port_net [$port getNet]
  while {1} {
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan chains: [$port getName] has no driver"
    }
    set inst [$driver getInst]
    if {$inst eq $lane} {
      break
    }
    if {![is_buffer $inst] || [$port_net getITermCount] != 1} {
      error "scan chains: [$inst getName] between [$lane getName] and [$port getName] is not a plain buffer"
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$port_net ne [$port getNet]} {
      odb::dbNet_destroy $port_net
    }
    set port_net $input_net
  }
  set lane_net [$exit_pin getNet]
  if {$lane_net eq [$port getNet]} {
    $port disconnect
    set out_net [odb::dbNet_create $block scan_out_${chain}_port]
    $port connect $out_net
  } else {
    set out_net [$port getNet]
  }

  # The lockup latch on the lane exit takes the net that feeds the lane's core_clk pin, because
  # every lane chain ends on a core_clk flop, and it stands beside the lane pin.
  set lane_clock_net [[$lane findITerm core_clk] getNet]
  set previous_net $lane_net
  set previous_clock_net $lane_clock_net
  set previous_location [list [lindex [centre [$exit_pin getBBox]] 0] [expr {[[$lane getBBox] yMax] + round(1.08 * $dbu)}]]
  set previous_clock lane
  set latches 0
  set named {}
  foreach item $ordered {
    lassign $item inst clock
    if {$clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_top_${chain}_$latches]
      set latch_net [odb::dbNet_create $block scan_lockup_top_${chain}_${latches}_q]
      [$latch findITerm CLK] connect $previous_clock_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}$previous_location
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr latches
    }
    if {[dict exists $::scan_segments $inst]} {
      set scan_in [$inst findITerm B]
      set last [lindex [dict get $::scan_segments $inst] end]
      lappend named "[string range [$inst getName] 0 end-11] ([item_flops $inst] stages)"
    } else {
      set scan_in [$inst findITerm SI]
      set last $inst
    }
    $scan_in disconnect
    $scan_in connect $previous_net
    set previous_net [[$last findITerm QN] getNet]
    set previous_clock $clock
    set previous_clock_net [[$last findITerm CLK] getNet]
    set previous_location [$last getLocation]
    set last_flop $last
  }
  incr latch_count $latches

  # scan_out buffer beside the last flop
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}$previous_location
  $buffer setPlacementStatus PLACED

  set top_part 0
  foreach item $ordered {
    incr top_part [item_flops [lindex $item 0]]
  }
  set length [expr {[dict get $lane_part $chain] + $top_part}]
  set segment_note [expr {[llength $named] ? ", reset synchronizer [join $named {, }]" : ""}]
  puts "scan chain $chain: [dict get $lane_part $chain] lane and $top_part top flops, $length in all, $latches lockup latches$segment_note, ends on [$last_flop getName]"
}
puts "scan chains: $top_total top flops on $chains chains, $latch_count lockup latches"

# scan_in buffers beside the ports
set core [$block getCoreArea]
foreach chain [lsort -integer [dict keys $lane_part]] {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  set buffered [odb::dbNet_create $block scan_in_${chain}_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  lassign [centre [$port getBBox]] x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
                      [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
}
