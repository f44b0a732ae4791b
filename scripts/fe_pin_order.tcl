set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/orfs/results/asap7
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "$results/rxmd_top/base/6_final.odb"}]
set lane_odb [expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : "$results/rxmd_lane/base/6_final.odb"}]
set order_file [expr {[info exists ::env(PIN_ORDER_FILE)] ? $::env(PIN_ORDER_FILE) : "$root/scripts/fe_pin_order.txt"}]
set doc_file [expr {[info exists ::env(PIN_ORDER_DOC)] ? $::env(PIN_ORDER_DOC) : "$root/doc/integration.rst"}]
set table_file [expr {[info exists ::env(PIN_ORDER_TABLE)] ? $::env(PIN_ORDER_TABLE) : "$root/build/fe_pin_order_table.rst"}]
set write [expr {[info exists ::env(PIN_ORDER_WRITE)] && $::env(PIN_ORDER_WRITE)}]
set format "%-15s %4s %4s %6s %3s %-5s %-5s %8s %7s  %-14s %-5s %-5s %8s %7s"
set columns {port lane wire sample bit edge layer x_um y_um lane_pin edge layer x_um y_um}

proc fail {text} {
  puts "FAIL  fe-pin-order  $text"
  exit 1
}

proc open_block {file name} {
  if {![file readable $file]} { fail "database $file not readable" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $name} { fail "$file holds [$block getName], expected $name" }
  return $block
}

# edge, layer and centre of a pin, in um of its own block
proc pin_place {block bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} { fail "[$bterm getName] has [llength $bpins] pins in [$block getName]" }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} { fail "[$bterm getName] has [llength $boxes] shapes in [$block getName]" }
  set box [lindex $boxes 0]
  set die [$block getDieArea]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    fail "[$bterm getName] lies on no edge of [$block getName]"
  }
  set dbu [$block getDbUnitsPerMicron]
  list $edge [[$box getTechLayer] getName] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc die_size {block} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]
}

# Lane pins that a top net reaches, through the port buffers and any hold buffers on the way.
# A cell other than a buffer would change the signal, so it fails.
proc lane_loads {net {depth 0}} {
  if {$depth > 8} { fail "[$net getName] passes more than 8 buffers before a lane" }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "rxmd_lane"} {
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] $inst]
      continue
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      fail "[$net getName] reaches [$inst getName] ([$master getName]), which is not a buffer"
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[lane_loads [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set top [open_block $top_odb rxmd_top]
set lane [open_block $lane_odb rxmd_lane]
set lane_master [[$top getDataBase] findMaster rxmd_lane]

# one row per front-end port of the top, in the order of x at the top's south edge
set rows {}
foreach bterm [$top getBTerms] {
  set port [$bterm getName]
  if {[regexp {^fe_sample([0-7])\[([0-9]+)\]$} $port -> index bit_index]} {
    set expected [list u_lane$index "fe_sample\[$bit_index\]"]
    set word [expr {$bit_index / 7}]
    set fields [list $index [expr {$word % 4}] [expr {$word / 4}] [expr {$bit_index % 7}]]
  } elseif {[regexp {^rclk([0-7])$} $port -> index]} {
    set expected [list u_lane$index rclk]
    set fields [list $index n/a n/a n/a]
  } else {
    continue
  }
  set loads [lane_loads [$bterm getNet]]
  if {[llength $loads] != 1} { fail "$port reaches [llength $loads] lane pins ([lmap load $loads { lrange $load 0 1 }])" }
  lassign [lindex $loads 0] instance pin
  if {[list $instance $pin] ne $expected} { fail "$port reaches $instance/$pin, expected [join $expected /]" }

  lassign [pin_place $top $bterm] edge layer x y
  set lane_bterm [$lane findBTerm $pin]
  if {$lane_bterm eq "NULL"} { fail "the lane database has no port $pin" }
  lassign [pin_place $lane $lane_bterm] lane_edge lane_layer lane_x lane_y lane_box

  # the top must have been built on the view of this lane database
  set view_box {}
  foreach mpin [[$lane_master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend view_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$lane_box ni $view_box} { fail "$pin lies at $lane_box in the lane database and at $view_box in the top's lane view" }

  lappend rows [list $port {*}$fields $edge $layer $x $y $pin $lane_edge $lane_layer $lane_x $lane_y]
}
set rows [lsort -real -index 7 $rows]
if {[llength $rows] != 8 * 113} { fail "[llength $rows] front-end ports in the top, expected [expr {8 * 113}]" }

set lines [lmap row $rows { format $format {*}$row }]
set header [format $format {*}$columns]

foreach inst [lsort -dictionary [lmap inst [$top getInsts] { if {[[$inst getMaster] getName] ne "rxmd_lane"} continue; $inst getName }]] {
  set location [[$top findInst $inst] getLocation]
  puts [format "INFO  %s origin %.3f %.3f um, %s" $inst [expr {[lindex $location 0] / 1000.0}] \
    [expr {[lindex $location 1] / 1000.0}] [[$top findInst $inst] getOrient]]
}

if {$write} {
  set out [open $order_file w]
  puts $out "# generated by scripts/fe_pin_order.tcl (make fe-pin-order-write) from the top and lane databases, do not edit"
  puts $out "# top die [die_size $top] um, lane die [die_size $lane] um; front-end pins from west to east, x and y in um at the pin's centre, each in its own block"
  puts $out $header
  puts $out [join $lines \n]
  close $out
  puts "INFO  fe-pin-order  [llength $lines] pins written to $order_file"

  # the same rows as a table for the integration notes
  set border [join [lmap width {15 4 4 6 3 5 5 8 7} { string repeat = $width }]]
  append border "  " [join [lmap width {14 5 5 8 7} { string repeat = $width }]]
  set out [open $table_file w]
  puts $out $border
  puts $out $header
  puts $out $border
  puts $out [join $lines \n]
  puts $out $border
  close $out
  puts "INFO  fe-pin-order  table for the integration notes written to $table_file"
  exit 0
}

# rows of a committed table, from the header line to the first line that is neither a row nor a border
proc table_rows {file header} {
  if {![file readable $file]} { fail "$file not readable" }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set rows {}
  set inside 0
  foreach line [split $text \n] {
    if {!$inside} {
      set inside [expr {[regexp -all {\S+} $line] == [llength $header] && [lrange $line 0 end] eq $header}]
      continue
    }
    if {[regexp {^[= ]+$} $line] && [string match *=* $line]} continue
    if {![regexp {^(fe_sample|rclk)} $line]} break
    lappend rows [lrange $line 0 end]
  }
  if {!$inside} { fail "no table with the header '[join $header]' in $file" }
  return $rows
}

foreach file [list $order_file $doc_file] {
  set committed [table_rows $file $columns]
  set index 0
  foreach line $lines expected $committed {
    incr index
    if {[lrange $line 0 end] ne $expected} {
      fail "$file row $index: database has '[join [lrange $line 0 end]]', committed '[join $expected]'"
    }
  }
}
puts "PASS  fe-pin-order  [llength $lines] pins in the committed order, [file tail $order_file] and [file tail $doc_file]"
