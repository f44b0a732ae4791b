# memories on the register tree, each on the leaf net nearest its clock pin
set block [ord::get_db_block]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_leaf_*_${root_name}_regs [$buffer getName]]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $root_name for $inst_name/$pin_name"
  }
  set leaf_net [[$best findITerm Y] getNet]
  [$inst findITerm $pin_name] connect $leaf_net
  puts "$inst_name/$pin_name on [$leaf_net getName], [expr {$best_distance / 1000.0}] um from its driver"
}
estimate_parasitics -placement
repair_clock_nets

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
