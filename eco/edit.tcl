source [file join [file dirname [info script]] common.tcl]
load_eco $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# registers by name without escapes and without the flop type that synthesis appends
proc index_registers {} {
  set ::registers [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      set name [string map {\\ ""} [$inst getName]]
      regsub {\$_[A-Z0-9_]+_?$} $name "" name
      dict set ::registers $name $inst
    }
  }
}
index_registers
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

set new_cells {}
set new_count 0
proc new_cell {master name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend ::new_cells $inst
  return $inst
}
proc new_net {{name ""}} {
  if {$name eq ""} {
    set name u_regs/eb_peak_net_[incr ::new_count]
  }
  return [odb::dbNet_create $::block $name]
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# read-data registers, which the new cells are placed beside
set read_data [lmap bit {0 1 2 3 4 8 9 10 11 12 16 17 18 19 20 24 25 26 27 28} {
  register "u_regs/apb_rdata\[$bit\]"
}]
set target [mean_point $read_data]
puts [format "eco: read-data registers around %.1f %.1f um" {*}[lmap value $target { expr {$value / double($dbu)} }]]

# A released register's output is taken from the net, among those that its buffers drive, that
# comes nearest to the read-data registers.
proc nearest_copy {net} {
  set best $net
  set driver [net_driver $net]
  set best_distance [expr {$driver eq "" ? 1e12 : [distance [centre [[$driver getInst] getBBox]] $::target]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      set candidate [nearest_copy $output]
      set candidate_distance [distance [centre [[[net_driver $candidate] getInst] getBBox]] $::target]
      if {$candidate_distance < $best_distance} {
        set best $candidate
        set best_distance $candidate_distance
      }
    }
  }
  return $best
}

# cones
set cone_names [dict create]
set cone_nets [dict create]
set cone_signals [dict create]
proc cone_net {kind args} {
  switch $kind {
    new {
      set name [lindex $args 0]
      if {![dict exists $::cone_nets $name]} {
        dict set ::cone_nets $name [new_net]
      }
      return [dict get $::cone_nets $name]
    }
    released {
      lassign $args inst_name pin
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "eco: no pin $inst_name/$pin in the released top"
      }
      return [nearest_copy [[$inst findITerm $pin] getNet]]
    }
    port {
      return [[$::block findBTerm [lindex $args 0]] getNet]
    }
  }
}
proc cone_cell {name master} {
  if {[[$::db findMaster $master] isSequential]} {
    set cell_name $name
  } else {
    set cell_name u_regs/eb_peak_logic_[dict size $::cone_names]
  }
  dict set ::cone_names $name [new_cell $master $cell_name]
}
proc cone_pin {name pin kind args} {
  set net [cone_net $kind {*}$args]
  [[dict get $::cone_names $name] findITerm $pin] connect $net
}
proc cone_signal {signal kind args} {
  dict set ::cone_signals $signal [cone_net $kind {*}$args]
}
source $::env(ECO_CONES)
set peak_names [lmap inst $new_cells {
  if {![[$inst getMaster] isSequential]} continue
  $inst getName
}]
set new_cells [lmap inst $new_cells {
  if {[[$inst getMaster] isSequential]} continue
  set inst
}]
puts "eco: [llength $peak_names] registers and [llength $new_cells] gates copied from the patched netlist"

# clock leaf
# The swap below keeps the clock net of each flop, so the leaf comes first.
# The new flops hang on a copy of the leaf buffer that clocks the nearest read-data register,
# fed from the same branch net.
set nearest [lindex [lsort -real -index 0 [lmap inst $read_data {
  list [distance [centre [$inst getBBox]] $target] $inst
}]] 0 1]
set sibling [[net_driver [[$nearest findITerm CLK] getNet]] getInst]
set branch [[$sibling findITerm A] getNet]
set leaf [new_cell [[$sibling getMaster] getName] clkbuf_eb_peak_leaf]
set leaf_net [new_net clknet_eb_peak_leaf]
$leaf_net setSigType CLOCK
set rule [[[$sibling findITerm Y] getNet] getNonDefaultRule]
if {$rule ne "NULL"} {
  $leaf_net setNonDefaultRule $rule
}
[$leaf findITerm A] connect $branch
[$leaf findITerm Y] connect $leaf_net
foreach name $peak_names {
  [[$block findInst $name] findITerm CLK] connect $leaf_net
}
puts "eco: [llength $peak_names] flops on clkbuf_eb_peak_leaf, beside [$sibling getName] on [$branch getName]"

# scan flops, as in the flow
# The swap reads the stage's SDC again from the results folder, so the make rule puts the
# released top's 1_synth.sdc there.
set ::env(RESULTS_DIR) $::env(ECO_RESULTS)
source $::env(COMMON_FLOW_DIR)/scan_swap.tcl
set peak_registers [lmap name $peak_names { $block findInst $name }]
lappend new_cells {*}$peak_registers
index_registers

# The scan_en port is buffered in the routed top, so the new flops take their enable from the
# branch that reaches the read-data registers.
set scan_enable [[[lindex $read_data 0] findITerm SE] getNet]
foreach inst $peak_registers {
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $scan_enable
}

# the true output of a register, from an inverter on its QN
proc true_output {inst} {
  set inverted [[$inst findITerm QN] getNet]
  foreach iterm [$inverted getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
      return [[$load findITerm Y] getNet]
    }
  }
  set inverter [new_cell INVx1_ASAP7_75t_R u_regs/eb_peak_logic_inv_[incr ::new_count]]
  [$inverter findITerm A] connect $inverted
  set output [new_net]
  [$inverter findITerm Y] connect $output
  return $output
}

proc gate {master inputs} {
  set inst [new_cell $master u_regs/eb_peak_logic_splice_[incr ::new_count]]
  set pins [lmap mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] ne "INPUT"} continue
    $mterm getName
  }]
  if {[llength $pins] != [llength $inputs]} {
    error "eco: $master has [llength $pins] inputs, [llength $inputs] given"
  }
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [new_net]
  [$inst findITerm Y] connect $output
  return $output
}

proc and_of {nets} {
  while {[llength $nets] > 1} {
    set grouped {}
    for {set i 0} {$i < [llength $nets]} {incr i 4} {
      set group [lrange $nets $i [expr {$i + 3}]]
      switch [llength $group] {
        1 { lappend grouped [lindex $group 0] }
        2 { lappend grouped [gate AND2x2_ASAP7_75t_R $group] }
        3 { lappend grouped [gate AND3x1_ASAP7_75t_R $group] }
        4 { lappend grouped [gate AND4x1_ASAP7_75t_R $group] }
      }
    }
    set nets $grouped
  }
  return [lindex $nets 0]
}

# a register bit equal to a value, as a net
proc literal {inst value} {
  if {$value} {
    return [true_output $inst]
  }
  return [[$inst findITerm QN] getNet]
}

# decode state
# The state register is one-hot after synthesis. Its decode bit is the one that every registered
# address decode (u_regs/hit_*) reads.
set decode ""
foreach inst [$block getInsts] {
  if {![string match u_regs/hit_* [$inst getName]]} continue
  set seen [dict create]
  set queue [list [[$inst findITerm D] getNet]]
  set states {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set source [$driver getInst]
    if {[[$source getMaster] isSequential]} {
      if {[string match {u_regs/state\\\[*} [$source getName]]} {
        lappend states $source
      }
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set decode [expr {$decode eq "" ? $states : [lmap state $decode { if {$state ni $states} continue; set state }]}]
}
if {[llength $decode] != 1} {
  error "eco: [llength $decode] state bits common to the address decodes, expected one"
}
puts "eco: decode state bit [[lindex $decode 0] getName]"

# EB_PEAK_LO and EB_PEAK_HI at byte offsets 0x028 and 0x02C, word addresses 0x00A and 0x00B
set address [lmap bit {0 1 2 3 4 5 6 7 8 9} { register "u_regs/access_address\[$bit\]" }]
set hit {}
foreach bit {1 2 3 4 5 6 7 8 9} {
  lappend hit [literal [lindex $address $bit] [expr {(0x00A >> $bit) & 1}]]
}
set peak_access [and_of [concat [literal [lindex $decode 0] 1] $hit]]
set peak_select [and_of [list [dict get $cone_signals reset] $peak_access [literal [register u_regs/access_write] 0]]]
set select_low [gate AND2x2_ASAP7_75t_R [list $peak_select [literal [lindex $address 0] 0]]]
set select_high [gate AND2x2_ASAP7_75t_R [list $peak_select [literal [lindex $address 0] 1]]]
set keep [gate INVx1_ASAP7_75t_R [list $peak_select]]

# one AO222 ahead of each affected read-data bit, lanes 0 to 3 in the low word and 4 to 7 in the high
foreach byte {0 1 2 3} {
  foreach bit {0 1 2 3 4} {
    set flop [register "u_regs/apb_rdata\[[expr {8 * $byte + $bit}]\]"]
    set low [true_output [register "u_regs/eb_peak\[[expr {5 * $byte + $bit}]\]"]]
    set high [true_output [register "u_regs/eb_peak\[[expr {20 + 5 * $byte + $bit}]\]"]]
    set data [$flop findITerm D]
    set released [$data getNet]
    set spliced [gate AO222x2_ASAP7_75t_R [list $select_low $low $select_high $high $keep $released]]
    reconnect $data $spliced
  }
}

# the new addresses are mapped, so no error
set flop [register u_regs/apb_error]
set data [$flop findITerm D]
set released [$data getNet]
set not_peak [gate INVx1_ASAP7_75t_R [list $peak_access]]
reconnect $data [gate AND2x2_ASAP7_75t_R [list $released $not_peak]]
puts "eco: read splice on 20 read-data bits and the error flag"

# placement
# Every new cell starts at the read-data registers and is then drawn, a few rounds over, to the
# middle of the pins that it connects to. The legalizer moves only the new cells, because every
# other cell is locked while it runs.
remove_fillers
foreach inst $new_cells {
  $inst setLocation {*}$target
}

# the column is the widest gap between neighbouring lanes
set lane_edges [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxmd_lane"} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set column {0 0}
foreach left [lrange $lane_edges 0 end-1] right [lrange $lane_edges 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > [lindex $column 1] - [lindex $column 0]} {
    set column [list [expr {[lindex $left 1] + 2 * $dbu}] [expr {[lindex $right 0] - 4 * $dbu}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend points [centre [[$other getInst] getBBox]]
        }
      }
    }
    if {![llength $points]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set x [expr {min(max($x, [lindex $column 0]), [lindex $column 1])}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
  }
}
$leaf setLocation {*}[mean_point $peak_registers]
legalize
set moved [lmap inst $new_cells { distance [centre [$inst getBBox]] $target }]
puts [format "eco: %d new cells placed, at most %.1f um from the read-data registers" [llength $new_cells] \
  [expr {[tcl::mathfunc::max {*}$moved] / double($dbu)}]]

# scan chain
# The nearest core_clk flop of a top chain whose chain successor is a core_clk flop too is
# followed by the new flops, so no lockup latch is needed and no chain end moves.
proc scan_successor {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
      lappend found $iterm
    } elseif {[is_buffer $inst]} {
      lappend found {*}[scan_successor [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
proc clock_of {inst} {
  get_full_name [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
}

set best ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $peak_registers} continue
  if {[string match *_sync/stage1* [$inst getName]]} continue
  set next [scan_successor [[$inst findITerm QN] getNet]]
  if {[llength $next] != 1} continue
  set after [[lindex $next 0] getInst]
  if {$after in $peak_registers || [clock_of $inst] ne "core_clk" || [clock_of $after] ne "core_clk"} continue
  set reach [distance [centre [$inst getBBox]] $target]
  if {$best eq "" || $reach < $best_reach} {
    set best $inst
    set best_reach $reach
    set best_next [lindex $next 0]
  }
}
if {$best eq ""} {
  error "eco: no core_clk flop near the read-data registers to stitch after"
}

# nearest neighbour first, from the flop before to the flop after
set here [centre [$best getBBox]]
set left $peak_registers
set ordered {}
while {[llength $left]} {
  set pick [lindex [lsort -real -index 0 [lmap inst $left { list [distance [centre [$inst getBBox]] $here] $inst }]] 0 1]
  lappend ordered $pick
  set here [centre [$pick getBBox]]
  set left [lsearch -all -inline -not -exact $left $pick]
}
set previous [$best_next getNet]
foreach inst $ordered {
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
reconnect $best_next $previous
puts "eco: [llength $ordered] flops stitched after [$best getName], before [[$best_next getInst] getName]"

# repair in the functional mode
# The swap read synthesis constraints, which have no reference pins, so they can be cleared.
sta::clear_sta
read_mode func
estimate_parasitics -placement
protect_released
repair_design_helper
report_worst_slack -min
repair_timing_helper -hold
report_worst_slack -min
report_worst_slack -max
release_protection
legalize

write_db $::env(ECO_OUTPUT)
