# Reads the patched top's synthesized netlist beside the released routed database and writes the
# fan-in cones of the registers that the release lacks, as commands for eco/top.tcl to replay.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design rxmd_top
set block [ord::get_db_block]

set released_db [odb::dbDatabase_create]
odb::read_db $released_db $::env(ECO_START_ODB)
set released [[$released_db getChip] getBlock]

# registers by name, without the flop type that synthesis appends
proc register_name {name} {
  regsub {\$_[A-Z0-9_]+_?$} $name "" name
  return $name
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

set released_registers [dict create]
foreach inst [$released getInsts] {
  if {[is_register $inst]} {
    dict set released_registers [register_name [$inst getName]] [$inst getName]
  }
}

set new_registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![dict exists $released_registers [register_name [$inst getName]]]} {
    lappend new_registers $inst
  }
}
if {![llength $new_registers]} {
  error "cones: the netlist has no register that the released top lacks"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Synthesis buffers are left out, as global placement removes them in the flow, and repair
# buffers the copied nets where they need it.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# combinational cells behind a net, back to registers, blocks and ports
set cone [dict create]
proc collect {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  if {[is_buffer $inst]} {
    collect [[$inst findITerm A] getNet]
    return
  }
  if {[is_register $inst] || [dict exists $::cone $inst]} {
    return
  }
  dict set ::cone $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      collect [$iterm getNet]
    }
  }
}

foreach inst $new_registers {
  dict set cone $inst 1
  collect [[$inst findITerm D] getNet]
}

# signals that eco/top.tcl builds the read splice from
set signals [dict create reset core_rst_n]
dict for {signal name} $signals {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "cones: no net $name in the netlist"
  }
  collect $net
}

# a net as eco/top.tcl finds it: new, or the output of a released register, block or port
proc net_key {net} {
  set driver [net_driver $net]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    return [net_key [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver ne "" && [dict exists $::cone [$driver getInst]]} {
    return [list new [$net getName]]
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set key [register_name [$inst getName]]
    if {![dict exists $::released_registers $key]} {
      error "cones: [$inst getName] drives the cone and is not in the released top"
    }
    return [list released [dict get $::released_registers $key] [[$driver getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  error "cones: net [$net getName] has no driver"
}

set output [open $::env(ECO_CONES) w]
set gates 0
dict for {inst -} $cone {
  puts $output [list cone_cell [$inst getName] [[$inst getMaster] getName]]
  if {![is_register $inst]} {
    incr gates
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[is_register $inst] && $pin ne "D" && ![$iterm isOutputSignal]} {
      continue
    }
    puts $output [list cone_pin [$inst getName] $pin {*}[net_key $net]]
  }
}
dict for {signal name} $signals {
  puts $output [list cone_signal $signal {*}[net_key [$block findNet $name]]]
}
close $output
puts "cones: [llength $new_registers] new registers, $gates gates in their fan-in, written to $::env(ECO_CONES)"
odb::dbDatabase_destroy $released_db
