set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_branches.tcl]
source /opt/signoff/sdc.tcl

set lanes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxmd_lane"} continue
  set inst
}]
set lane_pins [lmap lane $lanes { $lane findITerm core_clk }]
set mux_output [clock_root [lindex $lane_pins 0]]
set root_net [$mux_output getNet]

# lanes' branch
# The tree builder gives the eight lanes two nets of four lanes each, 230 um long, and clocks the
# outer lanes 120 ps after the inner ones. Its branch is replaced by a balanced binary tree along the
# band, with a leaf buffer above each lane pin and repeaters on the two long arms.
set old_buffers [branch_buffers $lane_pins]
set rule NULL
foreach buffer $old_buffers {
  set output [[$buffer findITerm Y] getNet]
  if {[[[$buffer findITerm A] getNet] getName] eq [$root_net getName]} {
    set rule [$output getNonDefaultRule]
  }
}
foreach pin $lane_pins {
  $pin disconnect
}
foreach buffer $old_buffers {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
set row [lsort -real -index 1 [lmap pin $lane_pins { list $pin [lindex [centre [$pin getBBox]] 0] }]]
set ::row_tree_count 0
set band_y [expr {[lindex [centre [[lindex $lane_pins 0] getBBox]] 1] + 4320}]
lassign [build_row_tree $row $band_y 100000 $rule] lane_root
$lane_root connect $root_net
puts "lanes' branch: [llength $old_buffers] buffers of the tree builder replaced by $::row_tree_count branch buffers and [llength $lanes] leaves"

# The tree builder's delay buffers ahead of the register tree matched its own lane branch. They are
# taken out, and the two branches are balanced again below.
set register_root ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne [$lane_root getInst]} {
    set register_root $iterm
  }
}
set removed 0
while {[string match delaybuf_* [[$register_root getInst] getName]]} {
  set delay [$register_root getInst]
  set next [lindex [lmap iterm [[[$delay findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] 0]
  set output [[$delay findITerm Y] getNet]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
  $next connect $root_net
  set register_root $next
  incr removed
}
puts "delay buffers ahead of the register tree removed: $removed"

# The tree builder leaves most leaf buffers in the band or the south strip, up to 90 um from their
# registers, which gave clock slews of 80 to 200 ps at TT. Every buffer of the register tree is moved
# to the middle of its loads, from the leaves up, and legalized with the rest below.
gather_tree [[[$register_root getInst] findITerm Y] getNet]

# pclk registers
# The tree builder gave the pclk tree eight leaves along the north strip, of up to 18 registers over
# 70 um with the buffer at one end, and clock slew at TT reached 61.7 ps against the 60 ps limit on the
# 18 registers of the east leaf (run closure-1); the flow's repairs see only SS and FF. Leaves of more
# than 10 registers are split in order of x, and every buffer is moved to the middle of its loads.
set apb_net [$block findNet apb_clk]
if {$apb_net eq "NULL"} {
  error "no net apb_clk, the pclk tree's root"
}
set split [split_leaves $apb_net 10 clkbuf_pclk_split]
gather_tree $apb_net
puts "pclk tree: $split leaf buffers added, its buffers moved to the middle of their loads"

# memories
# Each memory gets a branch of its own from the net two levels above the leaf nearest to its clock
# pins, with repeaters every 40 um and a buffer beside the pins, padded to the middle of the
# registers' arrivals at the slow corner. A buffer hung on a leaf clocked them 60 to 100 ps late.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set register_times [register_arrivals slow]
set middle [expr {([lindex $register_times 0 0] + [lindex $register_times end 0]) / 2}]
set memories [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend memories $inst_name $pin_name
  dict set roots $inst_name $root_name
}
dict for {inst_name pin_names} $memories {
  set inst [$block findInst $inst_name]
  set root_name [dict get $roots $inst_name]
  lassign [centre [[$inst findITerm [lindex $pin_names 0]] getBBox]] pin_x pin_y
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
  set parent [[net_driver [[$best findITerm A] getNet]] getInst]
  set name clkbuf_memory_[string map {/ _} $inst_name]
  set last [memory_branch [[$parent findITerm A] getNet] [$parent getLocation] [list $pin_x $pin_y] 40000 $name]
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect [[$last findITerm Y] getNet]
  }
  set pads [delay_clock_pin [$last findITerm A] [get_pins $inst_name/[lindex $pin_names 0]] $middle slow \
    BUFx4_ASAP7_75t_L ${name}_delay]
  puts "$inst_name [join $pin_names] on $name from ahead of [$parent getName], [expr {$best_distance / 1000.0}] um from [$best getName], $pads delay buffers"
}

# balance
# The lane registers are clocked a view's clock tree path after the lane pin. The earlier branch gets
# delay buffers until the lane registers meet the middle of the top registers' spread at the slow corner.
set inside [lane_tree_delay $::env(LANE_VIEWS)/rxmd_lane_slow.lib core_clk max_clock_tree_path]
estimate_parasitics -placement
sta::worst_slack_cmd max
set probe [get_pins [[lindex $lanes 0] getName]/core_clk]
set lane_late [expr {[late_arrival $probe slow] + $inside}]
set register_times [register_arrivals slow]
set middle [expr {([lindex $register_times 0 0] + [lindex $register_times end 0]) / 2}]
if {$lane_late < $middle} {
  set added [delay_clock_pin $lane_root $probe [expr {$middle - $inside}] slow BUFx16f_ASAP7_75t_L lane_clock_delay]
  puts "lanes' branch delayed by $added buffers"
} else {
  set nearest [lindex [lsort -real -index 0 [lmap entry $register_times {
    list [expr {abs([lindex $entry 0] - $middle)}] [lindex $entry 1]
  }]] 0 1]
  set added [delay_clock_pin $register_root $nearest $lane_late slow BUFx16f_ASAP7_75t_L register_clock_delay]
  puts "register tree delayed by $added buffers"
}
puts [format "balance at the slow corner: lane registers %.1f ps, top registers %.1f to %.1f ps before" \
  $lane_late [lindex $register_times 0 0] [lindex $register_times end 0]]

# scan_clk branch to the lanes
# In shift mode a lane's scan_clk pin clocks its rclk registers, and its core_clk pin, through the top's
# clock mux and tree, clocks the rest. The lane's shift constraints clock both pins at the same time, and
# its hold repair relies on that. The scan_clk pins get a copy of the lanes' branch, cell for cell and
# place for place, fed from a copy of the mux's AO21 that passes only scan_clk.
# - Fed from ahead of the mux (run make-signoff-2), the pins led the core_clk pins by the whole mux delay,
#   87 ps at FF, and flat timing missed hold from the lanes' rclk registers to their core_clk registers
#   by 13.1 ps.
# - Behind a copy of both mux cells (run top-rerun-1), flat timing missed hold the other way, from
#   core_clk to rclk registers, by 0.7 ps: the 5% derates on the 170 ps of branch that the two trees do
#   not share put the pins 17 ps apart.
# Without the AND gate the scan_clk pins lead by its delay, about 20 ps at FF, which leaves margin both ways.
set scan_net [mux_scan_net [$mux_output getInst]]
set scan_root [scan_mux_copy [$mux_output getInst] $scan_net scan_clk_mux_copy]
set old_nets [lsort -unique [lmap lane $lanes { [$lane findITerm scan_clk] getNet }]]
foreach lane $lanes {
  [$lane findITerm scan_clk] disconnect
}
set copied [twin_branch $root_net $scan_root $lane_pins scan_clk]
set removed [remove_unloaded_buffers $old_nets]
puts "lane scan_clk pins on a copy of the clock mux's AO21 and of the lanes' branch, $copied buffers, $removed placement buffers removed"

# lockup latches
# Each lockup latch at a lane exit is fed from the leaf that clocks its lane, through delay buffers
# beside it that stand in for the lane's own tree, so that it is clocked with the lane's registers.
set latches [dict create]
foreach entry $::lockup_clock_pins {
  lassign $entry latch_name -
  set latch [$block findInst $latch_name]
  set lane [scan_source_lane [$latch findITerm D] $lanes]
  dict set latches $latch_name [list [[$lane findITerm core_clk] getNet] [$lane getName]]
}
set added [delay_latch_clocks $latches $inside slow]
puts "lockup latches on their lanes' leaves: [dict size $latches], $added delay buffers"

global_connect
detailed_placement

# scan_en and test_mode are constants in both modes, so repair_design leaves their fanout of
# several thousand pins unbuffered. Their case analysis is lifted for one repair, and the
# constraints read below set it again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
