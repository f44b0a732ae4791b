set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/orfs/results/asap7
set paths [dict create \
  lane [expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : "$results/rxmd_lane/base/3_place.odb"}] \
  top [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "$results/rxmd_top/base/3_place.odb"}]]
set configs [dict create lane $root/flow/rxmd_lane/config.mk top $root/flow/rxmd_top/config.mk]
set limits [dict create lane_utilization {0.57 0.58} top_utilization {0.0 0.52} slvt 0.25 channel 12.0 \
  keepout {40.0 30.0} layer {lane M6 top M7}]

# The released top's column is sized for the release 1.1 ECO, which adds its registers in the same
# outline, so the released top is held only to 52% and the ECO top (TOP_KIND=eco) to 51% to 52%.
set top_kind [expr {[info exists ::env(TOP_KIND)] ? $::env(TOP_KIND) : "released"}]
if {$top_kind eq "eco"} {
  dict set limits top_utilization {0.51 0.52}
} elseif {$top_kind ne "released"} {
  error "TOP_KIND $top_kind, expected released or eco"
}
source [file join [file dirname [info script]] check_report.tcl]

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc clip {rect window} {
  lassign $rect x1 y1 x2 y2
  lassign $window wx1 wy1 wx2 wy2
  list [expr {max($x1, $wx1)}] [expr {max($y1, $wy1)}] [expr {min($x2, $wx2)}] [expr {min($y2, $wy2)}]
}

proc box {object} {
  set b [$object getBBox]
  list [$b xMin] [$b yMin] [$b xMax] [$b yMax]
}

proc die {block} {
  set b [$block getDieArea]
  list [$b xMin] [$b yMin] [$b xMax] [$b yMax]
}

# area of a union of rectangles, by columns between the distinct x edges
proc union_area {rects} {
  set xs {}
  foreach r $rects {
    lappend xs [lindex $r 0] [lindex $r 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    set spans {}
    foreach r $rects {
      if {[lindex $r 0] <= $x1 && [lindex $r 2] >= $x2} {
        lappend spans [list [lindex $r 1] [lindex $r 3]]
      }
    }
    set covered 0
    set top -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$y1 > $top} {
        set covered [expr {$covered + $y2 - $y1}]
        set top $y2
      } elseif {$y2 > $top} {
        set covered [expr {$covered + $y2 - $top}]
        set top $y2
      }
    }
    set area [expr {$area + double($x2 - $x1) * $covered}]
  }
  return $area
}

proc physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

proc logic_cells {block {placed_only 1}} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![physical $master] && (!$placed_only || [$inst isPlaced])} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight]}
}

proc centre {rect} {
  lassign $rect x1 y1 x2 y2
  list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

proc inside {point rect} {
  lassign $point x y
  lassign $rect x1 y1 x2 y2
  expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc memories {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rxmd_lane"} {
      lappend found $inst
    }
  }
  return $found
}

# the column lies in the widest gap between neighbouring lanes
proc column {block} {
  set lanes [lsort -integer -index 1 [lmap inst [instances_of $block rxmd_lane] {list $inst [lindex [box $inst] 0]}]]
  if {[llength $lanes] != 8} {
    error "found [llength $lanes] lanes, expected 8"
  }
  set best {}
  foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
    set x1 [lindex [box [lindex $left 0]] 2]
    set x2 [lindex [box [lindex $right 0]] 0]
    if {$best eq "" || $x2 - $x1 > [lindex $best 1] - [lindex $best 0]} {
      set best [list $x1 $x2]
    }
  }
  lassign [die $block] dx1 dy1 dx2 dy2
  list [lindex $best 0] $dy1 [lindex $best 1] $dy2
}

proc keepout {block} {
  set found {}
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M1"} {
      lappend found [box $obstruction]
    }
  }
  if {[llength $found] != 1} {
    error "found [llength $found] routing blockages on M1, expected the keep-out alone"
  }
  lindex $found 0
}

proc edge {bterm die} {
  lassign [box $bterm] x1 y1 x2 y2
  lassign $die dx1 dy1 dx2 dy2
  if {$y1 == $dy1} {
    return south
  }
  if {$y2 == $dy2} {
    return north
  }
  if {$x2 == $dx2} {
    return east
  }
  if {$x1 == $dx1} {
    return west
  }
  return inside
}

proc buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc latch {inst} {
  regexp {^(DLL|DHL)} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the instance that drives a net, looking through buffers
proc driver {net} {
  for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL" || ![buffer $source]} {
      return $source
    }
    set net "NULL"
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "NULL"
}

# the next link of a chain after a net: a flop's SI, a lane's chain or a scan_out port, found
# through buffers and lockup latches
proc chain_step {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set mterm [[$iterm getMTerm] getName]
      if {$mterm eq "SI" && [driver $net] ne $inst} {
        return [list flop $inst]
      }
      if {$mterm eq "B" && [string match */u_scan_mux [$inst getName]] && [driver $net] ne $inst} {
        return [list segment $inst]
      }
      if {[regexp {^scan_in\[(\d+)\]$} $mterm -> bit]} {
        return [list lane [[$inst findITerm "scan_out\[$bit\]"] getNet]]
      }
      if {[buffer $inst] || ([latch $inst] && $mterm eq "D")} {
        lappend queue [[output_of $inst] getNet]
      }
    }
  }
  return [list end ""]
}

# reset synchronizer flops whose D pin is on a net, through buffers and inverters
proc stage_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set mterm [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$mterm eq "D" && [string match DFFASRHQN* [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {$mterm eq "A" && ([buffer $inst] || [string match INV* [[$inst getMaster] getName]])} {
        lappend queue [[output_of $inst] getNet]
      }
    }
  }
  return $found
}

# A chain enters a reset synchronizer at its scan mux and must pass every stage in order, leaving
# from the last. Returns the stages as passed, the net that the chain leaves on, and any fault.
proc segment_walk {mux} {
  set prefix [string range [$mux getName] 0 end-10]
  set block [$mux getBlock]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [string match DFFASRHQN* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  set passed {}
  set net [[$mux findITerm Y] getNet]
  while {1} {
    set loads [stage_loads $net]
    if {[llength $loads] != 1} {
      return [list $passed $net "[$mux getName] reaches [llength $loads] stages after [llength $passed]"]
    }
    set stage [lindex $loads 0]
    if {![regexp {^stage\\?\[(\d+)\\?\]} [string range [$stage getName] [string length $prefix] end] -> index]} {
      return [list $passed $net "[$stage getName] is no stage of [$mux getName]"]
    }
    if {$index != [llength $passed]} {
      return [list $passed $net "[$stage getName] follows stage [expr {[llength $passed] - 1}] of [$mux getName], out of order"]
    }
    lappend passed $stage
    set net [[$stage findITerm QN] getNet]
    if {[lindex [chain_step $net] 0] ne "end"} {
      break
    }
  }
  if {[llength $passed] != $count} {
    return [list $passed $net "the chain leaves [$mux getName] at stage [expr {[llength $passed] - 1}] of $count"]
  }
  return [list $passed $net ""]
}

# metal levels a wire or via shape touches, the same level twice for a segment
proc levels {shape block_via} {
  if {![$shape isVia]} {
    set level [[$shape getTechLayer] getRoutingLevel]
    return [list $level $level]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
}

proc describe {tech shape} {
  lassign $shape low high x1 y1 x2 y2
  set layers [[$tech findRoutingLayer $low] getName]
  if {$high != $low} {
    append layers "-[[$tech findRoutingLayer $high] getName] via"
  }
  return "$layers at [um $x1] [um $y1] [um $x2] [um $y2]"
}

# wire and via shapes of a net, routed and special, each {low high x1 y1 x2 y2}
set wire_walker [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_piece [odb::dbWirePathShape]

proc net_shapes {net} {
  global wire_walker wire_path wire_piece
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_walker begin $wire
    while {[$wire_walker getNextPath $wire_path]} {
      while {[$wire_walker getNextShape $wire_piece]} {
        set shape [$wire_piece cget -shape]
        lappend shapes [concat [levels $shape getVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      lappend shapes [concat [levels $sbox getBlockVia] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $shapes
}

# Every net is walked once a level. Shapes inside the keep-out count on any net, while only
# signal nets count above the routing layer, because the supply mesh goes up to M9.
proc routing {block area keepout_top layer_top} {
  set tech [[$block getDataBase] getTech]
  set found [dict create nets 0 segments 0 vias 0 keepout {} over 0 above {}]
  foreach net [$block getNets] {
    set signal [expr {[$net getSigType] ni {POWER GROUND}}]
    if {$signal && [$net getWire] ne "NULL"} {
      dict incr found nets
    }
    set high ""
    foreach shape [net_shapes $net] {
      lassign $shape low top
      if {$signal} {
        dict incr found [expr {$low == $top ? "segments" : "vias"}]
      }
      if {$area ne "" && [overlaps [lrange $shape 2 5] $area]} {
        if {$low <= $keepout_top} {
          dict lappend found keepout "[$net getName] [describe $tech $shape]"
        } else {
          dict incr found over
        }
      }
      if {$signal && $top > $layer_top && $high eq ""} {
        set high "[$net getName] [describe $tech $shape]"
      }
    }
    if {$high ne ""} {
      dict lappend found above $high
    }
  }
  return $found
}

proc signal_bterms {block} {
  lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }
}

# Utilization is held to its window on a routed database. A placed one lacks the tree and the
# repairs that come later, so only the upper bound applies to it.
proc utilization_verdict {level share window what} {
  lassign $window low high
  set routed [regexp {(5_route|6_final)[^/]*$} [dict get $::paths $level]]
  set ok [expr {$share <= $high && (!$routed || $share >= $low)}]
  set bounds [expr {$routed && $low > 0 ? [format "%.0f%% to %.0f%%" [expr {100 * $low}] [expr {100 * $high}]] : \
    [format "at most %.0f%%%s" [expr {100 * $high}] [expr {$routed ? "" : " before routing"}]]}]
  verdict $level utilization $ok [format "%.1f%% of %s (%s)" [expr {100 * $share}] $what $bounds]
}

# databases
set blocks {}
foreach level {lane top} {
  set path [dict get $paths $level]
  check $level read {
    if {![file readable $path]} {
      error "no database at $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
      error "$path holds no block"
    }
    dict set blocks $level [[$db getChip] getBlock]
    verdict $level read 1 $path
  }
}

foreach level [dict keys $blocks] {
  set block [dict get $blocks $level]
  set dbu [$block getDbUnitsPerMicron]
  set die [die $block]
  lassign $die dx1 dy1 dx2 dy2

  # utilization
  if {$level eq "lane"} {
    check $level utilization {
      set core [$block getCoreArea]
      set core_area [expr {double([$core dx]) * [$core dy]}]
      set used 0.0
      foreach inst [logic_cells $block] {
        set used [expr {$used + [cell_area $inst]}]
      }
      set share [expr {$used / $core_area}]
      utilization_verdict $level $share [dict get $limits lane_utilization] "the core"
    }
  } else {
    check $level utilization {
      set column [column $block]
      set taken {}
      foreach inst [memories $block] {
        lappend taken [clip [box $inst] $column]
      }
      foreach blockage [$block getBlockages] {
        if {[overlaps [box $blockage] $column]} {
          lappend taken [clip [box $blockage] $column]
        }
      }
      lassign $column cx1 cy1 cx2 cy2
      set free [expr {double($cx2 - $cx1) * ($cy2 - $cy1) - [union_area $taken]}]
      set lanes [instances_of $block rxmd_lane]
      set lane_y [tcl::mathfunc::min {*}[lmap inst $lanes {lindex [box $inst] 1}]]
      set lane_top [tcl::mathfunc::max {*}[lmap inst $lanes {lindex [box $inst] 3}]]
      set used [dict create column 0.0 strip 0.0 islands 0.0 elsewhere 0.0]
      set cells [logic_cells $block]
      if {![llength $cells]} {
        error "no placed cells"
      }
      foreach inst $cells {
        set point [centre [box $inst]]
        if {[inside $point $column]} {
          set where column
        } elseif {[lindex $point 1] < $lane_y} {
          set where strip
        } elseif {[lindex $point 1] >= $lane_top} {
          set where islands
        } else {
          set where elsewhere
        }
        dict set used $where [expr {[dict get $used $where] + [cell_area $inst]}]
      }
      set share [expr {[dict get $used column] / $free}]
      utilization_verdict $level $share [dict get $limits top_utilization] \
        [format "the column less macros, halos and keep-out, %.0f of %.0f um2" \
          [expr {[dict get $used column] / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
      set strip_area [expr {double($dx2 - $dx1 - ($cx2 - $cx1)) * ($lane_y - $dy1)}]
      set band [list $dx1 $lane_top $dx2 $dy2]
      set soft {}
      foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] && [overlaps [box $blockage] $band]} {
          lappend soft [clip [box $blockage] $band]
        }
      }
      set island_area [expr {double($dx2 - $dx1 - ($cx2 - $cx1)) * ($dy2 - $lane_top) - [union_area $soft]}]
      info_line $level strip [format "%.1f%% (%.0f um2 of cells under the lanes in %.0f um2)" \
        [expr {100 * [dict get $used strip] / $strip_area}] [expr {[dict get $used strip] / $dbu / $dbu}] [expr {$strip_area / $dbu / $dbu}]]
      info_line $level islands [format "%.1f%% (%.0f um2 of cells in %.0f um2 of band outside the soft blockages)" \
        [expr {100 * [dict get $used islands] / $island_area}] [expr {[dict get $used islands] / $dbu / $dbu}] [expr {$island_area / $dbu / $dbu}]]
      verdict $level beside-lanes [expr {[dict get $used elsewhere] == 0}] \
        [format "%.1f um2 of cells beside the lanes outside the column, strip and band" [expr {[dict get $used elsewhere] / $dbu / $dbu}]]
    }
  }

  # routed wires for the keep-out and layer checks
  unset -nocomplain routed
  check $level routing {
    set tech [[$block getDataBase] getTech]
    set area [expr {$level eq "top" ? [keepout $block] : ""}]
    set routed [routing $block $area [[$tech findLayer M7] getRoutingLevel] \
      [[$tech findLayer [dict get $limits layer $level]] getRoutingLevel]]
    set expected [expr {[regexp {(5_route|6_final)[^/]*$} [dict get $paths $level]] || \
      ([info exists ::env(EXPECT_ROUTING)] && $::env(EXPECT_ROUTING))}]
    set counts "[dict get $routed nets] signal nets routed, [dict get $routed segments] segments and [dict get $routed vias] vias"
    if {[dict get $routed nets]} {
      verdict $level routing 1 $counts
    } elseif {$expected} {
      verdict $level routing 0 "no routed wires in a routed database"
    } else {
      info_line $level routing "no routed wires, placed database"
    }
  }

  # keep-out
  if {$level eq "top"} {
    check $level keep-out {
      set area [keepout $block]
      lassign $area kx1 ky1 kx2 ky2
      lassign [dict get $limits keepout] width height
      set problems {}
      if {abs(($kx2 - $kx1) - $width * $dbu) > 1 || abs(($ky2 - $ky1) - $height * $dbu) > 1} {
        lappend problems "size [um [expr {$kx2 - $kx1}]] x [um [expr {$ky2 - $ky1}]] um"
      }
      lassign [column $block] cx1 cy1 cx2 cy2
      if {$ky1 != $dy1 || abs(($kx1 + $kx2) - ($cx1 + $cx2)) > 2 * $dbu} {
        lappend problems "not centred at the foot of the column"
      }
      foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        set covered 0
        foreach obstruction [$block getObstructions] {
          if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer && [box $obstruction] eq $area} {
            set covered 1
          }
        }
        if {!$covered} {
          lappend problems "no routing blockage on $layer"
        }
      }
      set hard 0
      foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [box $blockage] eq $area} {
          set hard 1
        }
      }
      if {!$hard} {
        lappend problems "no hard placement blockage"
      }
      set intruders [lmap inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [box $inst] $area]} {$inst getName} else continue
      }]
      if {[llength $intruders]} {
        lappend problems "[llength $intruders] instances inside, first [lindex $intruders 0]"
      }
      set inside [dict get $routed keepout]
      if {[llength $inside]} {
        lappend problems "[llength $inside] shapes on M1 to M7 inside, first [lindex $inside 0]"
      }
      verdict $level keep-out [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : "[um $kx1] [um $ky1] [um $kx2] [um $ky2] um, no instance, wire or via on M1 to M7, [dict get $routed over] shapes above"}]
    }
  }

  # pin sides
  check $level pins {
    set problems {}
    set counts {}
    if {$level eq "lane"} {
      set middle [expr {($dx1 + $dx2) / 2}]
      set rclk [$block findBTerm rclk]
      if {$rclk eq "NULL"} {
        error "no rclk port"
      }
      set rclk_x [lindex [centre [box $rclk]] 0]
      if {abs($rclk_x - $middle) > $dbu} {
        lappend problems "rclk [um [expr {$rclk_x - $middle}]] um from the middle"
      }
      set sides {west 0 east 0}
      foreach bterm [signal_bterms $block] {
        set name [$bterm getName]
        set side [edge $bterm $die]
        set wanted [expr {[regexp {^(rclk$|fe_sample)} $name] ? "south" : "north"}]
        dict incr counts $wanted
        if {$side ne $wanted} {
          lappend problems "$name on $side"
        }
        if {[string match fe_sample* $name]} {
          dict incr sides [expr {[lindex [centre [box $bterm]] 0] < $rclk_x ? "west" : "east"}]
        }
      }
      if {[dict get $sides west] == 0 || [dict get $sides east] == 0} {
        lappend problems "samples not on both sides of rclk"
      }
    } else {
      set lanes [lsort -dictionary [lmap inst [instances_of $block rxmd_lane] {$inst getName}]]
      set lane_boxes [lmap name $lanes {box [$block findInst $name]}]
      if {[lsort -integer [lmap b $lane_boxes {lindex $b 0}]] ne [lmap b $lane_boxes {lindex $b 0}]} {
        lappend problems "lanes are not 0 to 7 from west to east"
      }
      set lane_top [tcl::mathfunc::max {*}[lmap b $lane_boxes {lindex $b 3}]]
      lassign [column $block] cx1 cy1 cx2 cy2
      set sides {}
      foreach bterm [signal_bterms $block] {
        set name [$bterm getName]
        set side [edge $bterm $die]
        lassign [centre [box $bterm]] x y
        if {[regexp {^(rclk|fe_sample)([0-7])} $name -> kind lane]} {
          lassign [lindex $lane_boxes $lane] lx1 ly1 lx2 ly2
          set ok [expr {$side eq "south" && $x >= $lx1 && $x <= $lx2}]
          if {$kind eq "rclk" && abs($x - ($lx1 + $lx2) / 2) > $dbu} {
            set ok 0
          }
          if {$kind eq "fe_sample"} {
            dict lappend sides $lane $x
          }
          set group "south, beside lane k"
        } elseif {[regexp {^(ll_|core_clk$|rst_n$)} $name]} {
          set ok [expr {$side eq "north" && $x >= $cx1 && $x <= $cx2}]
          set group "north, centre"
        } elseif {[regexp {^(pclk$|presetn$|apb_)} $name]} {
          set ok [expr {$side eq "east" && $y >= $lane_top}]
          set group "east, north end"
        } elseif {[regexp {^(scan_clk$|scan_en$|test_mode$|scan_in|scan_out)} $name]} {
          set ok [expr {$side eq "north" && $x < ($dx1 + $dx2) / 2}]
          set group "north, west of centre"
        } else {
          set ok 0
          set group "no list"
        }
        dict incr counts $group
        if {!$ok} {
          lappend problems "$name ($group) on $side at [um $x] [um $y]"
        }
      }
      foreach lane {0 1 2 3 4 5 6 7} {
        set rclk [$block findBTerm rclk$lane]
        if {$rclk eq "NULL" || ![dict exists $sides $lane]} {
          lappend problems "lane $lane has no rclk or samples"
          continue
        }
        set rclk_x [lindex [centre [box $rclk]] 0]
        set west [llength [lmap x [dict get $sides $lane] {if {$x < $rclk_x} {set x} else continue}]]
        if {$west == 0 || $west == [llength [dict get $sides $lane]]} {
          lappend problems "samples of lane $lane not on both sides of rclk$lane"
        }
      }
    }
    set summary [join [lmap {group count} $counts {string cat "$count $group"}] ", "]
    verdict $level pins [expr {![llength $problems]}] \
      [expr {[llength $problems] ? "[llength $problems] misplaced, first [lindex $problems 0]" : $summary}]
  }

  # memories and lanes on the grid, memory pins toward the logic strip
  if {$level eq "top"} {
    check $level macros {
      set problems {}
      set rows [$block getRows]
      set site [[[lindex $rows 0] getSite] getWidth]
      set row_height [[[lindex $rows 0] getSite] getHeight]
      set tracks {}
      foreach layer {M4 M5} {
        set grid [$block findTrackGrid [[[$block getDataBase] getTech] findLayer $layer]]
        dict set tracks $layer [expr {$layer eq "M4" ? [$grid getGridY] : [$grid getGridX]}]
      }
      lassign [column $block] cx1 cy1 cx2 cy2
      set middle [expr {($cx1 + $cx2) / 2}]
      set placed {}
      foreach inst [concat [memories $block] [instances_of $block rxmd_lane]] {
        lassign [box $inst] x1 y1 x2 y2
        set name [$inst getName]
        if {($x1 - $dx1) % $site || ($y1 - $dy1) % $row_height} {
          lappend problems "$name at [um $x1] [um $y1] is off the site grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
          lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {[[$inst getMaster] getName] eq "rxmd_lane"} {
          continue
        }
        set west 0
        set east 0
        set off 0
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
          }
          lassign [box $iterm] px1 py1 px2 py2
          if {$px1 - $x1 < $x2 - $px2} {
            incr west
          } else {
            incr east
          }
          if {[lsearch -exact -integer -sorted [dict get $tracks M4] [expr {($py1 + $py2) / 2}]] < 0} {
            incr off
          }
        }
        set facing [expr {$west > $east ? "west" : "east"}]
        set wanted [expr {($x1 + $x2) / 2 < $middle ? "east" : "west"}]
        if {$west && $east} {
          lappend problems "$name has pins on both sides"
        }
        if {$facing ne $wanted} {
          lappend problems "$name ([$inst getOrient]) faces $facing, away from the logic strip"
        }
        if {$off} {
          lappend problems "$name has $off pins off the M4 tracks"
        }
        lappend placed "[lindex [split $name /] end] [$inst getOrient] pins $facing"
      }
      verdict $level macros [expr {![llength $problems]}] \
        [expr {[llength $problems] ? "[llength $problems] problems, first [lindex $problems 0]" : [join $placed ", "]}]
    }

    # channels from each lane to its neighbours, lane or memory
    check $level channels {
      set hard [lsort -integer -index 1 [lmap inst [concat [memories $block] [instances_of $block rxmd_lane]] {
        list $inst [lindex [box $inst] 0]
      }]]
      set widest 0
      set problems {}
      foreach entry $hard {
        set inst [lindex $entry 0]
        lassign [box $inst] x1 y1 x2 y2
        set next ""
        foreach other $hard {
          lassign [box [lindex $other 0]] ox1 oy1 ox2 oy2
          if {$ox1 >= $x2 && $oy1 < $y2 && $y1 < $oy2 && ($next eq "" || $ox1 < [lindex [box $next] 0])} {
            set next [lindex $other 0]
          }
        }
        if {$next eq "" || ([[$inst getMaster] getName] ne "rxmd_lane" && [[$next getMaster] getName] ne "rxmd_lane")} {
          continue
        }
        # a memory's pin side faces the column's logic strip, which is placement area and no channel
        if {([[$inst getMaster] getName] ne "rxmd_lane" && [$inst getOrient] eq "MY") || \
            ([[$next getMaster] getName] ne "rxmd_lane" && [$next getOrient] eq "R0")} {
          continue
        }
        set gap [expr {[lindex [box $next] 0] - $x2}]
        set widest [expr {max($widest, $gap)}]
        if {$gap > [dict get $limits channel] * $dbu} {
          lappend problems "[$inst getName] to [$next getName] [um $gap] um"
        }
      }
      verdict $level channels [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : "widest [um $widest] um (at most [dict get $limits channel])"}]
    }
  }

  # routing layers
  check $level layers {
    set config [dict get $configs $level]
    set handle [open $config]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> setting]} {
      error "no MAX_ROUTING_LAYER in $config"
    }
    set wanted [dict get $limits layer $level]
    set level_number [[[[$block getDataBase] getTech] findLayer $wanted] getRoutingLevel]
    set high {}
    foreach bterm [signal_bterms $block] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          if {[[$pin_box getTechLayer] getRoutingLevel] > $level_number} {
            lappend high [$bterm getName]
          }
        }
      }
    }
    set above [dict get $routed above]
    set ok [expr {$setting eq $wanted && ![llength $high] && ![llength $above]}]
    verdict $level layers $ok [expr {$ok ? "MAX_ROUTING_LAYER $setting, no pin, signal wire or via above it" : \
      "MAX_ROUTING_LAYER $setting (wanted $wanted), [llength $high] pins and [llength $above] signal nets above $wanted[expr {[llength $above] ? ", first [lindex $above 0]" : ""}]"}]
  }

  # every row reaches the grid, through a via from the M2 rail up at each of its two rails
  check $level rows {
    set tech [[$block getDataBase] getTech]
    set rail_level [[$tech findLayer M2] getRoutingLevel]
    set vias {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          if {[[$via getBottomLayer] getRoutingLevel] != $rail_level} {
            continue
          }
          dict lappend vias [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        }
      }
    }
    if {![dict size $vias]} {
      error "no supply via on the M2 rails"
    }
    set rows [$block getRows]
    if {![llength $rows]} {
      error "no rows"
    }
    set unconnected {}
    foreach row $rows {
      lassign [box $row] x1 y1 x2 y2
      foreach rail [list $y1 $y2] {
        set found 0
        if {[dict exists $vias $rail]} {
          foreach x [dict get $vias $rail] {
            if {$x >= $x1 && $x <= $x2} {
              set found 1
              break
            }
          }
        }
        if {!$found} {
          lappend unconnected "[$row getName] ([um $x1] [um $y1] to [um $x2] [um $y2]) rail at [um $rail]"
          break
        }
      }
    }
    verdict $level rows [expr {![llength $unconnected]}] [expr {[llength $unconnected] ? \
      "[llength $unconnected] of [llength $rows] rows without a supply via on a rail, first [lindex $unconnected 0]" : \
      "[llength $rows] rows, each with supply vias on both rails"}]
  }

  # threshold voltage mix
  check $level slvt {
    set cells [logic_cells $block 0]
    if {![llength $cells]} {
      error "no cells"
    }
    set slvt [llength [lmap inst $cells {if {[string match *_SL [[$inst getMaster] getName]]} {set inst} else continue}]]
    set share [expr {double($slvt) / [llength $cells]}]
    verdict $level slvt [expr {$share <= [dict get $limits slvt]}] \
      [format "%d of %d cells, %.1f%% (at most %.0f%%)" $slvt [llength $cells] [expr {100 * $share}] [expr {100 * [dict get $limits slvt]}]]
  }

  # scan
  check $level scan {
    set scan {}
    set stages {}
    set plain {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend scan $inst
      } elseif {[string match DFFASRHQN* $master] && [[$inst findITerm RESETN] getNet] ne "NULL"} {
        lappend stages $inst
      } elseif {[string match DFF* $master] || [string match ASYNC* $master]} {
        lappend plain [$inst getName]
      }
    }
    verdict $level scan [expr {![llength $plain] && [llength $scan]}] \
      [expr {[llength $plain] ? "[llength $plain] flops without scan, first [lindex $plain 0]" : \
        "[llength $scan] scan flops, [llength $stages] reset synchronizer stages behind scan muxes"}]

    # a flop is stitched once its SI reads anything but its own QN, through buffers or not
    set open 0
    foreach inst $scan {
      if {[driver [[$inst findITerm SI] getNet]] eq $inst} {
        incr open
      }
    }
    set visited {}
    set ends 0
    set segments {}
    set faults {}
    foreach bterm [signal_bterms $block] {
      if {![string match scan_in* [$bterm getName]]} {
        continue
      }
      set net [$bterm getNet]
      set last ""
      for {set steps 0} {$net ne "NULL" && $steps < 100000} {incr steps} {
        lassign [chain_step $net] kind object
        if {$kind eq "flop"} {
          dict set visited [$object getName] 1
          set last $object
          set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "segment"} {
          lassign [segment_walk $object] passed net fault
          foreach stage $passed {
            dict set visited [$stage getName] 1
          }
          if {$fault ne ""} {
            lappend faults "[$bterm getName]: $fault"
          }
          lappend segments "[string range [$object getName] 0 end-11] ([llength $passed])"
          set last [lindex $passed end]
        } elseif {$kind eq "lane"} {
          set last ""
          set net $object
        } else {
          if {$kind eq "port"} {
            incr ends
            if {$last ne "" && ([string match *_sync/stage1* [$last getName]] || ([string match DFFASRHQN* \
                [[$last getMaster] getName]] && [regexp {/stage\\?\[0\\?\]\$} [$last getName]]))} {
              lappend faults "[$bterm getName]: the chain ends on the synchronizer first stage [$last getName]"
            }
          }
          set net "NULL"
        }
      }
    }
    set flops [expr {[llength $scan] + [llength $stages]}]
    if {$open == [llength $scan]} {
      info_line $level chains "$ends chains pass from scan_in to scan_out, none of the [llength $scan] flops is stitched yet"
    } else {
      set ok [expr {$open == 0 && [dict size $visited] == $flops}]
      verdict $level chains $ok "[dict size $visited] of $flops scan flops and reset synchronizer stages on chains from scan_in, $ends chains reach scan_out, $open unstitched"
      verdict $level chain-ends [expr {![llength $faults]}] [expr {[llength $faults] ? \
        "[llength $faults] faults: [join [lrange $faults 0 2] {; }]" : \
        "no chain ends on a synchronizer first stage, reset synchronizers passed in stage order: [join $segments {, }]"}]
    }
  }
}

puts [expr {$failures ? "check-floorplan: $failures failed" : "check-floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
