source $::env(COMMON_FLOW_DIR)/pre_cts.tcl

# The tree builder would put the memories on the lanes' macro tree, clocked well before the registers
# that they talk to. Their clock pins are taken off here and joined to the register tree afterwards.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rxmd_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins taken off the tree: [llength $::memory_clock_pins]"

# The lockup latches at the lane exits stand in the band beside their lanes. On the register tree they
# spread it over the whole die, so they are taken off here and fed from their lane's branch afterwards.
set ::lockup_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  # the first latch of each chain is the one at its lane exit
  if {![regexp {^scan_lockup_top_[0-9]+_0$} [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set lanes [lmap lane_iterm [$net getITerms] {
    if {[[[$lane_iterm getInst] getMaster] getName] ne "rxmd_lane"} continue
    set lane_iterm
  }]
  if {![llength $lanes]} {
    continue
  }
  lappend ::lockup_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "lockup latch clock pins taken off the tree: [llength $::lockup_clock_pins]"
