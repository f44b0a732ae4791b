source $::env(TOP_PLAN_DIR)/plan_values.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [dict get $::top_plan die] die_width die_height
lassign [dict get $::top_plan lane_size] lane_width lane_height
lassign [dict get $::top_plan column] column_x east_x
set lane_y [dict get $::top_plan lane_y]
set halo [dict get $::top_plan halo]

proc place_block {name x y orient} {
  place_macro -macro_name $name -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -orientation $orient
}

# Tapcell cuts rows at instances only, so rows under hard blockages are cut here. Left in place
# they would get end caps and taps inside areas that must stay empty.
proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    odb::dbRow_destroy $row
    set count [expr {($x1 - $left) / $width}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_west $site $left [$box yMin] $orient HORIZONTAL $count $width
    }
    set start [expr {$left + (($x2 - $left + $width - 1) / $width) * $width}]
    set count [expr {($right - $start) / $width}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_east $site $start [$box yMin] $orient HORIZONTAL $count $width
    }
  }
}

proc blockage {x1 y1 x2 y2 {kind hard}} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  if {$kind eq "soft"} {
    $blockage setSoft
  } else {
    cut_rows $x1 $y1 $x2 $y2
  }
}

# no row on the south edge of the die
# The lowest rail would lie on the core edge, where pdngen sets its vias 1 nm off the rail and then
# removes them (PDN-0195), so the VSS rail and every cell on it would be cut off from the grid.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} {
    odb::dbRow_destroy $row
  }
}

# lanes in name order, 0 to 3 west and 4 to 7 east
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxmd_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
foreach name $lanes x [dict get $::top_plan lanes] {
  place_block $name $x $lane_y R0
}

# no cells between the lanes of a group
foreach group {{0 1 2 3} {4 5 6 7}} {
  foreach left [lrange $group 0 end-1] {
    set x1 [expr {[lindex [dict get $::top_plan lanes] $left] + $lane_width}]
    set x2 [lindex [dict get $::top_plan lanes] [expr {$left + 1}]]
    blockage $x1 $lane_y $x2 [expr {$lane_y + $lane_height}]
  }
}

# memories with their pins toward the logic strip
# The halo is hard on three sides. On the pin side it is soft, so global placement leaves it free
# and the legalizer can still put hold buffers next to the pins.
foreach macro [dict get $::top_plan macros] {
  lassign $macro name orient x y side pin_halo
  place_block $name $x $y $orient
  set master [[$block findInst $name] getMaster]
  set x2 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y - $halo}]
  set y2 [expr {$y + [$master getHeight] + $halo}]
  if {$side eq "east"} {
    blockage [expr {$x - $halo}] $y1 $x2 $y2
    blockage $x2 $y1 [expr {$x2 + $pin_halo}] $y2 soft
  } else {
    blockage $x $y1 [expr {$x2 + $halo}] $y2
    blockage [expr {$x - $pin_halo}] $y1 $x $y2 soft
  }
}

# keep-out for the reference pll: no cells and no wires on M1 to M7
lassign [dict get $::top_plan keepout] x1 y1 x2 y2
blockage $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# The rows beside the keep-out are cut over the full column width. The slivers between it and the
# lanes are a few sites wide, and no M5 strap need cross them, so their rails could miss the grid.
blockage $column_x $y1 $east_x $y2

# north band, routing only outside the repeater islands
set band_y [dict get $::top_plan band_y]
foreach span [list [list 0 $column_x] [list $east_x $die_width]] {
  lassign $span left right
  set x $left
  foreach island [lsort -integer -index 0 [dict get $::top_plan islands]] {
    lassign $island island_left island_right
    if {$island_right <= $left || $island_left >= $right} {
      continue
    }
    if {$island_left > $x} {
      blockage $x $band_y $island_left $die_height soft
    }
    set x $island_right
  }
  if {$x < $right} {
    blockage $x $band_y $right $die_height soft
  }
}


