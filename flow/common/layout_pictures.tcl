read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set ::picture_prefix $::env(PICTURE_PREFIX)
set ::picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 600}]

# The tree of a clock port is followed through every combinational cell whose output is a clock net,
# and stops at registers, clock gates excepted, and at blocks.
proc clock_tree {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port in [$block getName]" }
  set queue [list [$bterm getNet]]
  set nets {}
  set cells {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getName] in $nets} continue
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
      lappend cells [$inst getName]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] eq "CLOCK"} { lappend queue [$output getNet] }
      }
    }
  }
  list $nets [lsort -unique $cells]
}

# cells on the nets of the signal ports, blocks left out
proc port_cells {block} {
  set cells {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} { lappend cells [[$iterm getInst] getName] }
    }
  }
  lsort -unique $cells
}

# highlight groups: 4 red, 2 cyan, 1 yellow, 3 magenta
set ::picture_trees {}
foreach {port group} $::env(PICTURE_CLOCKS) {
  lassign [clock_tree $block $port] nets cells
  lappend ::picture_trees $group $nets $cells
  puts "picture: $port tree of [llength $nets] nets and [llength $cells] cells, group $group"
}
set ::picture_ports [port_cells $block]
puts "picture: [llength $::picture_ports] cells on signal ports"

gui::show "source [file join [file dirname [info script]] layout_views.tcl]" false
