set odb_file $::env(CHECK_ODB_FILE)
set sdc_file $::env(CHECK_SDC_FILE)
set failures {}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $odb_file
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# constraints
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unconstrained or unclocked logic"
}

# placement status and extent, by centre before legalization
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$inst isBlock]} {
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  } else {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside [expr {$x >= [$core xMin] && $y >= [$core yMin] && $x <= [$core xMax] && $y <= [$core yMax]}]
  }
  if {!$inside} {
    puts "outside: [$inst getName]"
    incr outside
  }
}
if {$unplaced > 0} {
  lappend failures "$unplaced instances are not placed"
}
if {$outside > 0} {
  lappend failures "$outside cells have their centre outside the core, or macros leave the die"
}

# macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  lassign [$macro getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro [$macro getName] is off the manufacturing grid"
  }
  set a [$macro getBBox]
  foreach other $macros {
    set b [$other getBBox]
    if {[string compare [$macro getName] [$other getName]] < 0
        && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# supply pins
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "floating supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins are not on a supply net"
}

report_checks -path_delay max -group_path_count 10 -format end

# trial legalization, kept out of the database on disk
if {$unplaced == 0 && [catch {detailed_placement} message]} {
  lappend failures "detailed placement fails: $message"
} elseif {$unplaced == 0 && [catch {check_placement -verbose} message]} {
  lappend failures "check_placement after legalization: $message"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check failed: $failure"
  }
  exit 1
}
puts "check passed: $odb_file with $sdc_file"
