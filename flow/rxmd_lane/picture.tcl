read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scale 5.0
set die [$block getDieArea]
set width [expr {int(ceil([$die xMax] * $scale / $dbu))}]
set height [expr {int(ceil([$die yMax] * $scale / $dbu))}]

# colours by unit, in data flow order from the south edge
set groups {
  u_datapath/u_capture/  {230 60 60}
  u_datapath/u_hadamard/ {240 150 40}
  u_datapath/u_decouple/ {230 220 60}
  u_datapath/u_ffe/      {70 200 80}
  u_datapath/u_dfe/      {60 200 220}
  u_datapath/u_adapt/    {80 110 240}
  u_shadow/              {210 80 220}
  u_eb/                  {250 250 250}
}
set other {130 130 130}
set background {25 25 25}

foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set colour $other
  foreach {prefix group_colour} $groups {
    if {[string first $prefix [$inst getName]] == 0} {
      set colour $group_colour
      break
    }
  }
  set box [$inst getBBox]
  set x0 [expr {int([$box xMin] * $scale / $dbu)}]
  set x1 [expr {max($x0, int([$box xMax] * $scale / $dbu) - 1)}]
  set y0 [expr {int([$box yMin] * $scale / $dbu)}]
  set y1 [expr {max($y0, int([$box yMax] * $scale / $dbu) - 1)}]
  for {set x $x0} {$x <= $x1} {incr x} {
    for {set y $y0} {$y <= $y1} {incr y} {
      set pixel($x,$y) $colour
    }
  }
}

# pins in yellow, a few pixels deep
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {int(([$box xMin] + [$box xMax]) / 2 * $scale / $dbu)}]
    set y [expr {int(([$box yMin] + [$box yMax]) / 2 * $scale / $dbu)}]
    for {set d -2} {$d <= 2} {incr d} {
      set pixel($x,[expr {min($height - 1, max(0, $y + $d))}]) {255 255 0}
    }
  }
}

# binary PPM, north at the top
set file [open $::env(PICTURE_PPM) wb]
puts -nonewline $file "P6\n$width $height\n255\n"
for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
  set row {}
  for {set x 0} {$x < $width} {incr x} {
    if {[info exists pixel($x,$y)]} {
      lappend row {*}$pixel($x,$y)
    } else {
      lappend row {*}$background
    }
  }
  puts -nonewline $file [binary format c* $row]
}
close $file
