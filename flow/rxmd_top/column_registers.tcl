# The placer pulls some core registers into the band's islands beside the lanes, which stretches the
# register tree across the die. They are moved back into the column here, at their own height, and
# legalized later. The apb flops stay at the east end beside their pins.
source $::env(TOP_PLAN_DIR)/plan_values.tcl
set block [ord::get_db_block]
lassign [dict get $::top_plan column] column_x east_x
lassign [dict get $::top_plan keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set margin 2160

# west edge of the logic strip at a height, east of the memory stack and its pin halo where they stand
set ::stack_spans {}
foreach macro [dict get $::top_plan macros] {
  lassign $macro name orient x y side pin_halo
  set master [[$block findInst $name] getMaster]
  set halo [dict get $::top_plan halo]
  lappend ::stack_spans [list [expr {$y - $halo}] [expr {$y + [$master getHeight] + $halo}] [expr {$x + [$master getWidth] + $pin_halo}]]
}
proc strip_west {y height} {
  set west [lindex [dict get $::top_plan column] 0]
  foreach span $::stack_spans {
    lassign $span y1 y2 x2
    if {$y + $height > $y1 && $y < $y2} {
      set west [expr {max($west, $x2)}]
    }
  }
  return $west
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isSequential] || [$master isBlock] || [string match u_apb/* $name] || [string match u_pclk_reset/* $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set y_new [expr {max($y, $keepout_y2 + $margin)}]
  set west [expr {max($column_x + $margin, [strip_west $y_new [$master getHeight]])}]
  set x_new [expr {min(max($x, $west), $east_x - $margin - [$master getWidth])}]
  if {$x_new != $x || $y_new != $y} {
    $inst setLocation $x_new $y_new
    incr moved
  }
}
puts "core registers moved into the column: $moved"
