# In shift mode the rclk registers take scan_clk through the lane's own clock mux, and the core_clk
# registers take it from the core_clk pin. The tree builder moves the mux's AO21 to the middle of the
# lane and leaves its AND gate at the scan_clk pin on the north edge, with half the lane of wire
# between them, so the two cells put the rclk tree about 150 ps behind the core_clk tree at SS and
# every path between the trees needed hold buffers. The gate goes beside the AO21, and a strong
# buffer at the pin drives the long wire.
set block [ord::get_db_block]

proc output_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

set mux [[output_of [$block findNet rclk_muxed]] getInst]
set loads [[$block findNet scan_clk] getITerms]
if {[llength $loads] != 1} {
  error "scan_clk has [llength $loads] loads, expected the rclk mux's AND gate alone"
}
set gate_pin [lindex $loads 0]
set gate [$gate_pin getInst]
if {![string match AND2* [[$gate getMaster] getName]] || [[[output_of [[$gate findITerm Y] getNet]] getInst] getName] ne [$gate getName]} {
  error "scan_clk load [$gate getName] is not an AND gate"
}

lassign [$mux getLocation] mux_x mux_y
$gate setLocation [expr {$mux_x - [[$gate getMaster] getWidth]}] $mux_y

set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins [$gate getName]/[[$gate_pin getMTerm] getName]] \
  -buffer_name scan_clk_drive -net_name scan_clk_drive
set driver [[output_of [$gate_pin getNet]] getInst]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$driver setLocation [expr {[$pin_box xMin] - [[$driver getMaster] getWidth] / 2}] \
  [expr {[[$block getCoreArea] yMax] - 4 * $row_height}]
puts "rclk mux: [$gate getName] beside [$mux getName] at [$mux getLocation], [$driver getName] at the scan_clk pin"

source $::env(COMMON_FLOW_DIR)/cts.tcl
