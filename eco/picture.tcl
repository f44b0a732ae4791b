read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(PICTURE_START)
set released [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set released [$inst getName] 1
}
odb::dbDatabase_destroy $start_db

# the column between the two innermost lanes, and the rows that hold new cells
set lanes [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxmd_lane"} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set x0 0
set x1 0
foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > $x1 - $x0} {
    set x0 [lindex $left 1]
    set x1 [lindex $right 0]
  }
}
set new {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    lappend new $inst
  }
}
set margin [expr {5 * $dbu}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap inst $new { [$inst getBBox] yMin }]] - $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap inst $new { [$inst getBBox] yMax }]] + $margin}]
set scale [expr {double($::env(PICTURE_WIDTH)) / ($x1 - $x0)}]
set width $::env(PICTURE_WIDTH)
set height [expr {int(ceil(($y1 - $y0) * $scale))}]

# released cells grey and the read-data flops cyan, new logic red, new flops orange, the new clock
# leaf yellow, memories blue
proc paint {inst colour} {
  set box [$inst getBBox]
  set left [expr {max(0, int(([$box xMin] - $::x0) * $::scale))}]
  set right [expr {min($::width - 1, int(([$box xMax] - $::x0) * $::scale) - 1)}]
  set bottom [expr {max(0, int(([$box yMin] - $::y0) * $::scale))}]
  set top [expr {min($::height - 1, int(([$box yMax] - $::y0) * $::scale) - 1)}]
  for {set x $left} {$x <= $right} {incr x} {
    for {set y $bottom} {$y <= $top} {incr y} {
      set ::pixel($x,$y) $colour
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* [$inst getName]] || $inst in $new} continue
  if {[[$inst getMaster] isBlock]} {
    paint $inst {60 80 170}
  } elseif {[string match u_regs/apb_rdata* [$inst getName]]} {
    paint $inst {40 220 230}
  } else {
    paint $inst {120 120 120}
  }
}
foreach inst $new {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    paint $inst {255 150 30}
  } elseif {[$inst getName] eq "clkbuf_eb_peak_leaf"} {
    paint $inst {255 255 0}
  } else {
    paint $inst {230 40 40}
  }
}

set file [open $::env(PICTURE_PPM) wb]
puts -nonewline $file "P6\n$width $height\n255\n"
for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
  set row {}
  for {set x 0} {$x < $width} {incr x} {
    if {[info exists pixel($x,$y)]} {
      lappend row {*}$pixel($x,$y)
    } else {
      lappend row 25 25 25
    }
  }
  puts -nonewline $file [binary format c* $row]
}
close $file
puts "picture: column [expr {($x1 - $x0) / double($dbu)}] um wide, y [expr {$y0 / double($dbu)}] to [expr {$y1 / double($dbu)}] um, [llength $new] new cells"
