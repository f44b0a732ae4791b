# The placer pulls some core registers into the band's islands beside the lanes, which stretches the
# register tree across the die. They are moved back into the column here, at their own height, and
# legalized later. The apb flops stay at the east end beside their pins.
source $::env(TOP_PLAN_DIR)/plan_values.tcl
set block [ord::get_db_block]
lassign [dict get $::top_plan column] column_x east_x
lassign [dict get $::top_plan keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set margin 2160
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isSequential] || [$master isBlock] || [string match u_apb/* $name] || [string match u_pclk_reset/* $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x_new [expr {min(max($x, $column_x + $margin), $east_x - $margin - [$master getWidth])}]
  set y_new [expr {max($y, $keepout_y2 + $margin)}]
  if {$x_new != $x || $y_new != $y} {
    $inst setLocation $x_new $y_new
    incr moved
  }
}
puts "core registers moved into the column: $moved"
