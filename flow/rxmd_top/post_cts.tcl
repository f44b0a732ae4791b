# Memories hang on the register tree through a buffer of their own beside the clock pins, driven from
# the nearest leaf net, so that they see about the arrival of the registers around them.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set memories [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend memories $inst_name $pin_name
  dict set roots $inst_name $root_name
}
dict for {inst_name pin_names} $memories {
  set inst [$block findInst $inst_name]
  set root_name [dict get $roots $inst_name]
  set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]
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
    error "no leaf buffer of $root_name for $inst_name"
  }
  set name clkbuf_memory_[string map {/ _} $inst_name]
  set driver [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$best findITerm Y] getNet]
  [$driver findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  $driver setLocation $pin_x $pin_y
  $driver setPlacementStatus PLACED
  puts "$inst_name [join $pin_names] on $name, fed from [$best getName] [expr {$best_distance / 1000.0}] um away"
}
global_connect
detailed_placement

# scan_en and test_mode are constants in both modes, so repair_design leaves their fanout of
# several thousand pins unbuffered. Their case analysis is lifted for one repair, and the
# constraints read below set it again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
