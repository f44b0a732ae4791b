source [file join [file dirname [info script]] common.tcl]
load_eco $::env(ECO_INPUT)
read_mode func
set block [ord::get_db_block]
set started [clock seconds]

# global route
# The edits were made in earlier sessions, so an incremental window here would see no changed net
# and give the new nets no guides. Global routing runs on the whole design instead, which writes
# guides only. The changed nets lose their wires, and the detailed router keeps every other wire.
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
set changed [changed_nets]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set unguided [lmap net $changed {
  if {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  $net getName
}]
if {[llength $unguided]} {
  error "eco: [llength $unguided] changed nets have no guides, such as [lrange $unguided 0 2]"
}

# The detailed router routes every net that has guides, so the released nets lose theirs and keep
# their wires. Those whose guides pass within a micron of a new cell keep them, because a wire
# of theirs over a new pin can only be moved by routing them again.
set dbu [$block getDbUnitsPerMicron]
set near [dict create]
foreach inst [new_cells] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $dbu - 1}]} {$x <= [$box xMax] / $dbu + 1} {incr x} {
    for {set y [expr {[$box yMin] / $dbu - 1}]} {$y <= [$box yMax] / $dbu + 1} {incr y} {
      dict set near $x,$y 1
    }
  }
}
set rerouted [dict create]
foreach net $changed {
  dict set rerouted $net 1
}
set neighbours 0
foreach net [$block getNets] {
  if {[dict exists $rerouted $net]} continue
  set keep 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $dbu}]} {$x <= [$box xMax] / $dbu && !$keep} {incr x} {
      for {set y [expr {[$box yMin] / $dbu}]} {$y <= [$box yMax] / $dbu} {incr y} {
        if {[dict exists $near $x,$y]} {
          set keep 1
          break
        }
      }
    }
    if {$keep} break
  }
  if {$keep} {
    incr neighbours
  } else {
    $net clearGuides
  }
}
puts "eco: [llength $changed] changed nets and $neighbours released nets beside the new cells keep their guides"

# detailed route, as the flow runs it
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_arguments
set open [lmap net $changed {
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  $net getName
}]
if {[llength $open]} {
  error "eco: [llength $open] changed nets have no wires after detailed routing, such as [lrange $open 0 2]"
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# figures against the released top, fill cells apart
set added 0
set resized 0
set moved 0
set fill 0
set left $::start_cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  set filler [string match FILLER* $name]
  if {![dict exists $left $name]} {
    incr [expr {$filler ? "fill" : "added"}]
    continue
  }
  lassign [dict get $left $name] location master
  dict unset left $name
  if {$location ne [$inst getLocation]} {
    incr [expr {$filler ? "fill" : "moved"}]
  } elseif {$master ne [[$inst getMaster] getName]} {
    incr [expr {$filler ? "fill" : "resized"}]
  }
}
set removed 0
foreach name [dict keys $left] {
  incr [expr {[string match FILLER* $name] ? "fill" : "removed"}]
}
puts "eco: cells added $added, removed $removed, moved $moved, resized $resized; fill cells added, removed or\
  changed $fill; nets rerouted [llength $changed]; [expr {[clock seconds] - $started}] s"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
