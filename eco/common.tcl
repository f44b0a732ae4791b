source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {insts} {
  set xs [lmap inst $insts { lindex [centre [$inst getBBox]] 0 }]
  set ys [lmap inst $insts { lindex [centre [$inst getBBox]] 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# the released top's cells and nets, read beside the design
proc read_start {} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(ECO_START_ODB)
  set start [[$start_db getChip] getBlock]
  set ::start_cells [dict create]
  foreach inst [$start getInsts] {
    dict set ::start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::start_nets [dict create]
  foreach net [$start getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set ::start_nets [$net getName] [net_pins $net]
  }
  odb::dbDatabase_destroy $start_db
}

proc new_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] || [string match FILLER* [$inst getName]]} continue
    set inst
  }
}

# signal nets that are new or whose pins differ from the start
proc changed_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq [net_pins $net]} continue
    set net
  }
}

# Only nets that the ECO made or changed may be buffered, and only new cells resized. Released cells
# with an input on a changed net stay free, because a buffer can only be put ahead of a pin that may
# be touched.
proc protect_released {} {
  set changed [dict create]
  set loads [dict create]
  foreach net [changed_nets] {
    dict set changed $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set loads [$iterm getInst] 1
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && ![dict exists $loads $inst]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $changed $net] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
}

proc release_protection {} {
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
  }
}

# the new cells legalized with every released cell locked
proc legalize {} {
  set new [new_cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $new && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $new {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# One read of a mode's constraints a session, with port budgets from the built tree, since
# OpenSTA can't replace an input delay with a reference pin.
proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_CONSTRAINTS)/rxmd_top_$mode.sdc
  set_propagated_clock [all_clocks]
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, as in the flow's shift hold
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}

proc load_eco {odb} {
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  read_start
}
