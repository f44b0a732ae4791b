set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# pins sit on M5 tracks, away from the corners
set track_offset 0.012
set track_pitch 0.048
set tracks [expr {int(($width - $track_offset) / $track_pitch)}]
set corner_tracks 40

# south edge, rclk in the middle and the samples on both sides
set samples {}
foreach port [get_ports fe_sample*] {
  lappend samples [get_full_name $port]
}
set samples [lsort -dictionary $samples]
set half [expr {[llength $samples] / 2}]
set middle [expr {$tracks / 2}]
set step [expr {($middle - $corner_tracks) / $half}]

set placements [list [list rclk $middle 0]]
for {set i 0} {$i < $half} {incr i} {
  lappend placements [list [lindex $samples [expr {$half - 1 - $i}]] [expr {$middle - ($i + 1) * $step}] 0]
  lappend placements [list [lindex $samples [expr {$half + $i}]] [expr {$middle + ($i + 1) * $step}] 0]
}

# north edge, every other port
set others {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ne "rclk" && ![string match fe_sample* $name]} {
    lappend others $name
  }
}
set others [lsort -dictionary $others]
set step [expr {($tracks - 2 * $corner_tracks) / ([llength $others] - 1)}]
set first [expr {($tracks - $step * ([llength $others] - 1)) / 2}]

for {set i 0} {$i < [llength $others]} {incr i} {
  lappend placements [list [lindex $others $i] [expr {$first + $i * $step}] $height]
}

foreach placement $placements {
  lassign $placement name track y
  set x [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.24} -force_to_die_boundary
}
puts "pins: [llength $placements] placed, [expr {[llength $samples] + 1}] on the south edge"
