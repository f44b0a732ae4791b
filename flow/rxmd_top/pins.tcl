source $::env(TOP_PLAN_DIR)/plan_values.tcl
set block [ord::get_db_block]
lassign [dict get $::top_plan die] die_width die_height

proc on_track {x offset pitch} {
  expr {$offset + round(($x - $offset) / double($pitch)) * $pitch}
}

proc put_pin {name layer x y} {
  if {$layer eq "M5"} {
    set size {0.024 0.24}
  } else {
    set size {0.24 0.024}
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -pin_size $size -force_to_die_boundary
}

# lane slots in name order, as the macro placement uses them
set slots {}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxmd_lane"} {
    lappend lanes [$inst getName]
  }
}
foreach name [lsort -dictionary $lanes] x [dict get $::top_plan lanes] {
  dict set slots $name $x
}

# south edge, each front-end port straight below the lane pin it feeds
set south 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(rclk|fe_sample)[0-7]} $name]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $slots [$inst getName]]} {
      continue
    }
    set box [[$iterm getMTerm] getBBox]
    set x [expr {[dict get $slots [$inst getName]] + ([$box xMin] + [$box xMax]) / 2}]
    put_pin $name M5 [on_track $x 12 48] 0
    incr south
  }
}

# north edge at the centre: link layer, core clock and reset, with the clock in the middle
set spacing 192
set stream {}
foreach bterm [$block getBTerms] {
  if {[string match ll_* [$bterm getName]]} {
    lappend stream [$bterm getName]
  }
}
set stream [lsort -dictionary $stream]
set half [expr {[llength $stream] / 2}]
set north [concat [lrange $stream 0 [expr {$half - 1}]] core_clk rst_n [lrange $stream $half end]]
set middle [expr {$die_width / 2}]
set first [on_track [expr {$middle - $half * $spacing}] 12 48]
set index 0
foreach name $north {
  put_pin $name M5 [expr {$first + $index * $spacing}] $die_height
  incr index
}

# north edge west of centre: test ports
set test [list scan_clk test_mode scan_en]
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    lappend test [$bterm getName]
  }
}
set test [concat [lrange $test 0 2] [lsort -dictionary [lrange $test 3 end]]]
set last [expr {$first - 2000}]
set index 0
foreach name [lreverse $test] {
  put_pin $name M5 [on_track [expr {$last - $index * $spacing}] 12 48] $die_height
  incr index
}

# east edge at its north end: apb
set apb [list pclk presetn]
foreach bterm [$block getBTerms] {
  if {[string match apb_* [$bterm getName]]} {
    lappend apb [$bterm getName]
  }
}
set apb [concat [lrange $apb 0 1] [lsort -dictionary [lrange $apb 2 end]]]
set top [on_track [expr {$die_height - 1000}] 12 48]
set index 0
foreach name $apb {
  put_pin $name M4 $die_width [expr {$top - $index * 96}]
  incr index
}

puts "pins: $south south, [llength $north] north centre, [llength $test] test, [llength $apb] east"
