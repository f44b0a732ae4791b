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
