# Once the registers are back in the column, the logic and the placement buffers that global placement
# had put beside them in the band stay behind: in run top-rerun-1 a register's output ran through 11
# buffers 250 um west along the band and back to its loads in the column (-78.7 ps of setup at global
# routing). Every cell outside the column whose nets reach only cells inside it, or other such cells,
# goes to the middle of its neighbours, pass by pass, within the column, and is legalized later. Cells
# on a net to a lane, a port, the apb unit or a net of more than 40 pins stay where they are.
source $::env(TOP_PLAN_DIR)/plan_values.tcl
set block [ord::get_db_block]
# the hook runs inside a procedure, and in_column reads the column's edges as globals
lassign [dict get $::top_plan column] column_x east_x
set ::column_x $column_x
set ::east_x $east_x
lassign [dict get $::top_plan keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set margin 2160

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc in_column {inst} {
  lassign [cell_centre $inst] x
  return [expr {$x >= $::column_x && $x <= $::east_x}]
}

proc stays_outside {inst} {
  set name [$inst getName]
  return [expr {[string match u_apb/* $name] || [string match u_pclk_reset/* $name] || [string match u_pclk_mux/* $name]}]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# candidates: movable standard cells outside the column
set candidates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE" || [stays_outside $inst] || [in_column $inst]} {
    continue
  }
  dict set candidates [$inst getName] $inst
}
set outside [dict size $candidates]

# drop every candidate with a net that leaves the column, until none is left to drop
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $candidates {
    set bound 1
    foreach net [signal_nets $inst] {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 40} { set bound 0; break }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        if {[stays_outside $other] || (![in_column $other] && ![dict exists $candidates [$other getName]])} {
          set bound 0
          break
        }
      }
      if {!$bound} break
    }
    if {!$bound} {
      dict unset candidates $name
      set changed 1
    }
  }
}

# relaxation towards the neighbours, clamped to the column
for {set pass 0} {$pass < 20} {incr pass} {
  dict for {name inst} $candidates {
    set xs {}
    set ys {}
    foreach net [signal_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        lassign [cell_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set master [$inst getMaster]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2.0}]
    set y [expr {max($y, $keepout_y2 + $margin)}]
    set west [expr {max($column_x + $margin, [strip_west $y [$master getHeight]])}]
    set x [expr {min(max($x, $west), $east_x - $margin - [$master getWidth])}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
  }
}
puts "cells outside the column: $outside, moved into it with their registers: [dict size $candidates]"

# Only the sample ports' input buffers, added later, belong in the strip under the lanes. Logic that
# global placement leaves there reaches the column only past the keep-out's corner, where the lanes
# and the keep-out leave no routing tracks (494 overflows at global routing of the 43.200 um column).
# Such cells go into the column just above the keep-out, at their own x as far as the column allows.
set lane_y [dict get $::top_plan lane_y]
set strip_moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE" || [in_column $inst]} {
    continue
  }
  lassign [cell_centre $inst] x y
  if {$y >= $lane_y} {
    continue
  }
  set port 0
  foreach net [signal_nets $inst] {
    if {[llength [$net getBTerms]]} {
      set port 1
      break
    }
  }
  if {$port} {
    continue
  }
  set y [expr {$keepout_y2 + $margin}]
  set west [expr {max($column_x + $margin, [strip_west $y [$master getHeight]])}]
  set x [expr {min(max($x - [$master getWidth] / 2.0, $west), $east_x - $margin - [$master getWidth])}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  incr strip_moved
}
puts "cells moved out of the strip under the lanes: $strip_moved"
