set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains [llength [get_ports scan_in*]]
set home_clock core_clk
set band [expr {round(5.4 * $dbu)}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# scan flops by the clock that reaches them in functional mode, and by edge
set domains [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF\[HL\]* $master]} {
    set clock [get_full_name [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]]
    set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
    dict lappend domains [list $clock $edge] $inst
  }
}

# A reset synchronizer joins its clock's flops as one item at its scan mux. The chain enters it at
# the mux and leaves it from the last stage, so its first stage never ends a chain.
source [file join [file dirname [info script]] reset_segments.tcl]
set ::scan_segments [dict create]
foreach segment [reset_segments $block] {
  lassign $segment mux stages
  dict set ::scan_segments $mux $stages
  set clock [get_full_name [get_property [sta::find_pin "[[lindex $stages end] getName]/CLK"] clocks]]
  dict lappend domains [list $clock rise] $mux
}
set segments $::scan_segments

proc item_flops {inst} {
  expr {[dict exists $::scan_segments $inst] ? [llength [dict get $::scan_segments $inst]] : 1}
}

# each group in bands of 5.4 um from the north edge, snaking east and west
set ordered [dict create]
dict for {key insts} $domains {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {-$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2] [lindex $key 0]
  }
  dict set ordered $key $sorted
}

# Every chain starts and ends on core_clk flops, so the scan ports keep their core_clk budgets.
# The other domains fill the middle of each chain, and the chain lengths differ by one flop at most,
# or by the stages of a reset synchronizer.
# Falling-edge flops follow the rising-edge flops of their clock, so they end up right before a lockup
# latch, which is open during the low phase in which they launch.
set home {}
set others {}
foreach clock [lsort -unique [lmap key [dict keys $ordered] {lindex $key 0}]] {
  foreach edge {rise fall} {
    if {![dict exists $ordered [list $clock $edge]]} {
      continue
    }
    if {$clock eq $home_clock} {
      lappend home {*}[dict get $ordered [list $clock $edge]]
    } else {
      lappend others {*}[dict get $ordered [list $clock $edge]]
    }
  }
}
set home_flops [expr {[llength $home] / 2}]
set other_items [expr {[llength $others] / 2}]
set total $home_flops
foreach {inst clock} $others {
  incr total [item_flops $inst]
}
set pieces [expr {2 * $chains}]
set other_start 0
for {set k 0} {$k < $chains} {incr k} {
  set head_start [expr {$home_flops * 2 * $k / $pieces}]
  set tail_start [expr {$home_flops * (2 * $k + 1) / $pieces}]
  set tail_end [expr {$home_flops * (2 * $k + 2) / $pieces}]
  set length [expr {$total / $chains + ($k < $total % $chains)}]
  set other_end $other_start
  set taken [expr {$tail_end - $head_start}]
  while {$other_end < $other_items && ($taken < $length || $k == $chains - 1)} {
    incr taken [item_flops [lindex $others [expr {2 * $other_end}]]]
    incr other_end
  }
  set chain [concat [lrange $home [expr {2 * $head_start}] [expr {2 * $tail_start - 1}]] \
                    [lrange $others [expr {2 * $other_start}] [expr {2 * $other_end - 1}]] \
                    [lrange $home [expr {2 * $tail_start}] [expr {2 * $tail_end - 1}]]]
  set other_start $other_end

  # a chain must not end on the first stage of a synchronizer
  for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -2} {
    if {![string match *_sync/stage1* [[lindex $chain $i] getName]]} {
      break
    }
  }
  set chain [concat [lrange $chain 0 [expr {$i - 1}]] [lrange $chain [expr {$i + 2}] end] [lrange $chain $i [expr {$i + 1}]]]

  # scan_in buffer beside the first flop
  set first [lindex $chain 0]
  set previous_net [odb::dbNet_create $block scan_in_${k}_buffered]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$k]
  [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$k\]"] getNet]
  [$buffer findITerm Y] connect $previous_net
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED

  set previous_clock ""
  set latches 0
  set flops 0
  set named {}
  foreach {inst clock} $chain {
    # Wherever the clock changes, a lockup latch is open while the launching clock is low.
    # It sits beside the launching flop, so the long wire to the other domain hangs on the latch and not on a functional net.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${k}_$latches]
      set latch_net [odb::dbNet_create $block scan_lockup_${k}_${latches}_q]
      [$latch findITerm CLK] connect $previous_clock_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr latches
    }
    if {[dict exists $segments $inst]} {
      set scan_in [$inst findITerm B]
      set last [lindex [dict get $segments $inst] end]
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
    set previous_inst $last
    incr flops [item_flops $inst]
  }

  # scan_out buffer in place of the tie cell that held the port low
  set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED

  set segment_note [expr {[llength $named] ? ", reset synchronizer [join $named {, }]" : ""}]
  puts "scan chain $k: $flops flops, $latches lockup latches$segment_note, ends on [$previous_inst getName]"
}
