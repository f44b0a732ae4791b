proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# the output of the first cell ahead of a pin that is not a buffer
proc clock_root {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# whether a net reaches a port through buffers only, looking back
proc from_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc copy_cell {original name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$original getMaster] $name]
  $copy setLocation {*}[$original getLocation]
  $copy setOrient [$original getOrient]
  $copy setPlacementStatus PLACED
  return $copy
}

proc new_clock_net {name {like ""}} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  if {$like ne "" && [$like getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$like getNonDefaultRule]
  }
  return $net
}

# the scan_clk input of a clock mux (an AO21 whose B input is the AND of scan_clk and the select)
proc mux_scan_net {mux} {
  set gate [[net_driver [[$mux findITerm B] getNet]] getInst]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [from_port [$iterm getNet] scan_clk]} {
      return [$iterm getNet]
    }
  }
  error "clock mux [$mux getName]: no scan_clk input on [$gate getName]"
}

# A copy of a clock mux's output cell (an AO21 whose B input is the AND of scan_clk and the select)
# beside it, fed with scan_clk on B and its A inputs tied low, so that it passes scan_clk alone.
# Returns the copy's output net.
proc scan_mux_copy {mux scan_net name} {
  set block [ord::get_db_block]
  set low [odb::dbNet_create $block ${name}_low]
  set tie [place_buffer TIELOx1_ASAP7_75t_R ${name}_tie_low {*}[$mux getLocation]]
  [$tie findITerm L] connect $low
  set mux_copy [copy_cell $mux ${name}_ao]
  [$mux_copy findITerm A1] connect $low
  [$mux_copy findITerm A2] connect $low
  [$mux_copy findITerm B] connect $scan_net
  set output [new_clock_net ${name}_net [[$mux findITerm Y] getNet]]
  [$mux_copy findITerm Y] connect $output
  return $output
}

# Copies every buffer between a net and the given pins, and puts the pins' twins on the copy:
# scan_clk for core_clk on a lane. Returns the number of buffers copied.
proc twin_branch {net copy targets twin_pin} {
  set path [dict create]
  foreach buffer [branch_buffers $targets] {
    dict set path [$buffer getName] 1
  }
  return [copy_branch $net $copy $path $targets $twin_pin]
}

proc copy_branch {net copy path targets twin_pin} {
  set copied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$iterm in $targets} {
      [$inst findITerm $twin_pin] connect $copy
    } elseif {[dict exists $path [$inst getName]]} {
      set buffer [copy_cell $inst lane_${twin_pin}_[$inst getName]]
      [$buffer findITerm A] connect $copy
      set output [[$inst findITerm Y] getNet]
      set next [new_clock_net lane_${twin_pin}_[$output getName] $output]
      [$buffer findITerm Y] connect $next
      incr copied [expr {1 + [copy_branch $output $next $path $targets $twin_pin]}]
    }
  }
  return $copied
}

# buffers left without a load, and the nets they drove
proc remove_unloaded_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    lappend nets $input
    incr removed
  }
  return $removed
}

# the lane whose scan output feeds a pin, looking back through buffers
proc scan_source_lane {iterm lanes} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    if {[$driver getInst] in $lanes} {
      return [$driver getInst]
    }
    if {![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "no lane scan output ahead of [[$iterm getInst] getName]"
}

# a lane view's clock tree path, rise, in ps
proc lane_tree_delay {file port type} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -glob $lines "*pin(\"$port\")*"]
  set at [lsearch -start $start -glob $lines "*timing_type : $type;*"]
  if {$start < 0 || $at < 0 || ![regexp {values\("([0-9.]+)"\)} [lindex $lines [expr {$at + 2}]] -> value]} {
    error "$file: no $type on $port"
  }
  return $value
}

# late arrival of a clock's rise at a pin object, in ps
proc late_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times [lmap {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 1] ne $corner} continue
    set time
  }]
  if {![llength $times]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[tcl::mathfunc::max {*}$times] * 1e12}]
}

# Hangs each latch on its lane's clock net and adds buffers ahead of its clock pin until it is clocked
# within 10 ps of the lane's registers at the given corner. Returns the number of buffers.
proc delay_latch_clocks {latches inside corner} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set open [dict create]
  dict for {latch_name entry} $latches {
    lassign $entry net lane_name
    set latch [$block findInst $latch_name]
    [$latch findITerm CLK] connect $net
    dict set open $latch_name [list $net [expr {[late_arrival [get_pins $lane_name/core_clk] $corner] + $inside}] 0]
  }
  set added 0
  while {[dict size $open]} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach latch_name [dict keys $open] {
      lassign [dict get $open $latch_name] net target count
      if {[late_arrival [get_pins $latch_name/CLK] $corner] > $target - 10 || $count >= 12} {
        dict unset open $latch_name
        continue
      }
      set latch [$block findInst $latch_name]
      set buffer [odb::dbInst_create $block $master lockup_delay_${latch_name}_$count]
      set next [new_clock_net lockup_delay_${latch_name}_${count}_net]
      [$latch findITerm CLK] disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      [$latch findITerm CLK] connect $next
      $buffer setLocation {*}[$latch getLocation]
      $buffer setPlacementStatus PLACED
      dict set open $latch_name [list $next $target [incr count]]
      incr added
    }
  }
  return $added
}

# buffers between a net and the given pins
proc branch_buffers {targets} {
  set found [dict create]
  foreach target $targets {
    set driver [net_driver [$target getNet]]
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
      dict set found [$driver getInst] 1
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
  }
  return [dict keys $found]
}

proc place_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A balanced binary tree over pins in a row, with a buffer at each branch point and a repeater
# halfway along each branch longer than the given length. Returns the root buffer's input, and x.
proc build_row_tree {pins y longest rule {level 0}} {
  global row_tree_count
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] iterm x
    set leaf [place_buffer BUFx12f_ASAP7_75t_L lane_clock_leaf_[[$iterm getInst] getName] $x $y]
    set net [new_clock_net [$leaf getName]_net]
    [$leaf findITerm Y] connect $net
    $iterm connect $net
    return [list [$leaf findITerm A] $x]
  }
  set half [expr {[llength $pins] / 2}]
  lassign [build_row_tree [lrange $pins 0 $half-1] $y $longest $rule [expr {$level + 1}]] left left_x
  lassign [build_row_tree [lrange $pins $half end] $y $longest $rule [expr {$level + 1}]] right right_x
  set x [expr {($left_x + $right_x) / 2.0}]
  set master [expr {$level == 0 ? "BUFx16f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
  set branch [place_buffer $master lane_clock_branch_[incr row_tree_count] $x $y]
  set net [new_clock_net [$branch getName]_net]
  if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
  [$branch findITerm Y] connect $net
  foreach {input input_x} [list $left $left_x $right $right_x] {
    if {abs($x - $input_x) > $longest} {
      set repeater [place_buffer BUFx12f_ASAP7_75t_L lane_clock_repeater_[incr row_tree_count] \
        [expr {($x + $input_x) / 2.0}] $y]
      set repeater_net [new_clock_net [$repeater getName]_net]
      if {$rule ne "NULL"} { $repeater_net setNonDefaultRule $rule }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeater_net
      $input connect $repeater_net
    } else {
      $input connect $net
    }
  }
  return [list [$branch findITerm A] $x]
}

# Puts buffers ahead of a pin until the late arrival at a probe pin object reaches the target at a corner,
# within 10 ps. Returns the number of buffers.
proc delay_clock_pin {iterm probe target corner master name} {
  set block [ord::get_db_block]
  set count 0
  while 1 {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    if {[late_arrival $probe $corner] > $target - 10 || $count >= 20} {
      return $count
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$count]
    set next [new_clock_net ${name}_${count}_net]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $iterm connect $next
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr count
  }
}

# late arrivals of core_clk at the top's registers and memories, sorted, as {ps pin}
proc register_arrivals {corner} {
  set times [lmap pin [get_pins [all_registers -clock [get_clocks core_clk] -clock_pins]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "rxmd_lane"} continue
    if {[catch {late_arrival $pin $corner} time]} continue
    list $time $pin
  }]
  return [lsort -real -index 0 $times]
}

# buffers from a net to a point, at most the given length apart along an L, the last one at the point
proc memory_branch {net from to spacing name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / double($spacing))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / double($steps)}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    set buffer [place_buffer BUFx12f_ASAP7_75t_L ${name}_$step $x $y]
    set next [new_clock_net ${name}_${step}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    set net $next
  }
  return $buffer
}

# Moves each buffer of a tree to the middle of its loads, from the leaves up, and returns the
# driver's new location. Dummy loads are removed on the way.
proc gather_tree {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      odb::dbInst_destroy $inst
      continue
    }
    if {[is_buffer $inst]} {
      lassign [gather_tree [[$inst findITerm Y] getNet]] x y
    } else {
      lassign [centre [$iterm getBBox]] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]] || ![llength $xs]} {
    return [list 0 0]
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2)}]
  $inst setLocation $x $y
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# A leaf net of a tree with more than size registers is split: its registers, in order of x, go to
# groups of at most size, and each group after the first gets a copy of the leaf buffer on the same
# input net. Nets that also drive buffers are left as they are. Returns the number of buffers added.
proc split_leaves {net size name} {
  global split_count
  if {![info exists split_count]} {
    set split_count 0
  }
  set added 0
  set sinks {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    if {[is_buffer $inst]} {
      incr branches
      incr added [split_leaves [[$inst findITerm Y] getNet] $size $name]
    } else {
      lappend sinks [list [lindex [centre [$iterm getBBox]] 0] $iterm]
    }
  }
  set driver [net_driver $net]
  if {$branches || [llength $sinks] <= $size || $driver eq "" || ![is_buffer [$driver getInst]]} {
    return $added
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {([llength $sinks] + $size - 1) / $size}]
  set per_group [expr {([llength $sinks] + $groups - 1) / $groups}]
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  for {set group 1} {$group < $groups} {incr group} {
    incr split_count
    set copy [copy_cell $buffer ${name}_$split_count]
    set output [new_clock_net ${name}_${split_count}_net $net]
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $output
    foreach entry [lrange $sinks [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]] {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $output
    }
    incr added
  }
  return $added
}
