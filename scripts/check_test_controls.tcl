set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/orfs/results/asap7
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set lane_lib [expr {[info exists ::env(LANE_LIB)] ? $::env(LANE_LIB) : "$root/build/top-flow/lane/rxmd_lane_slow.lib"}]
set earlier [expr {[info exists ::env(ACCEPT_EARLIER_STAGE)] && $::env(ACCEPT_EARLIER_STAGE)}]
set designs {lane rxmd_lane top rxmd_top}
set variables {lane LANE_ODB top TOP_ODB}
set mux_count {lane 1 top 2}
set storage_roles {{Reg Clk to Q} {Reg Set/Clr} {Latch D to Q} {Latch En to Q} setup hold recovery removal}
source [file join [file dirname [info script]] check_report.tcl]

# the final database unless a path is given, earlier stages only when asked for
proc database {level} {
  global results designs variables earlier
  set variable [dict get $variables $level]
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  set stages [expr {$earlier ? {6_final 5_route 4_cts 3_place} : {6_final}}]
  foreach stage $stages {
    set path $results/[dict get $designs $level]/base/$stage.odb
    if {[file readable $path]} {
      return $path
    }
  }
  error "no [join $stages .odb,\ ].odb under $results/[dict get $designs $level]/base"
}

# Liberty view of a master: whether it stores state, and which inputs reach each output
# through combinational arcs. A clock gate counts as storage because of its enable latch.
proc cell_view {master} {
  global views storage_roles
  set name [$master getName]
  if {[dict exists $views $name]} {
    return [dict get $views $name]
  }
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL"} {
    error "no Liberty cell $name"
  }
  set storage 0
  set through {}
  foreach arcs [$cell timing_arc_sets] {
    set role [$arcs role]
    if {$role in $storage_roles} {
      set storage 1
    } elseif {$role eq "combinational" || [string match tristate* $role]} {
      dict lappend through [[$arcs to] name] [[$arcs from] name]
    }
  }
  set view [list storage $storage through $through]
  dict set views $name $view
  return $view
}

# every port, flop or latch output, constant and undriven net behind a net, through
# combinational cells and buffers
proc sources {net} {
  global memo
  set id [$net getId]
  if {[dict exists $memo $id]} {
    return [dict get $memo $id]
  }
  dict set memo $id {}
  set found {}
  set drivers 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      dict set found [list port [$bterm getName]] 1
      incr drivers
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr drivers
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set view [cell_view [$inst getMaster]]
    if {[dict get $view storage]} {
      dict set found [list storage "[$inst getName]/$pin ([[$inst getMaster] getName])"] 1
      continue
    }
    set inputs [expr {[dict exists $view through $pin] ? [lsort -unique [dict get $view through $pin]] : {}}]
    if {![llength $inputs]} {
      dict set found [list constant "[$inst getName]/$pin"] 1
    }
    foreach input $inputs {
      set input_net [[$inst findITerm $input] getNet]
      if {$input_net eq "NULL"} {
        dict set found [list undriven "[$inst getName]/$input"] 1
      } else {
        set found [dict merge $found [sources $input_net]]
      }
    }
  }
  if {!$drivers} {
    dict set found [list undriven [$net getName]] 1
  }
  dict set memo $id $found
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The mux is an AND-OR gate, so its select is the one outside signal that enters more than one
# of its cells (as itself and inverted). Both clock inputs enter once. Entries are grouped by the
# sources they trace back to, since repair can feed the select's two pins from different buffers.
proc mux_selects {block module} {
  set inside {}
  foreach inst [$module getInsts] {
    dict set inside [$inst getName] 1
  }
  set entries {}
  foreach inst [$module getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set outside 1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [dict exists $inside [[$other getInst] getName]]} {
          set outside 0
        }
      }
      if {$outside} {
        dict lappend entries [lsort [dict keys [sources $net]]] $iterm
      }
    }
  }
  set selects [dict filter $entries script {net pins} {expr {[llength $pins] > 1}}]
  if {[dict size $selects] != 1} {
    error "[$module getName] has [dict size $selects] signals entering more than one cell, expected the select alone"
  }
  return [lindex [dict values $selects] 0]
}

# liberty, slow corner
suppress_message STA 1212
check all liberty {
  set files [lsort [concat [glob -nocomplain $lib_dir/*_SS_*.lib $lib_dir/*_SS_*.lib.gz] [glob -nocomplain $lib_dir/fake*.lib]]]
  if {![llength $files]} {
    error "no Liberty under $lib_dir"
  }
  foreach file $files {
    read_liberty $file
  }
  if {![file readable $lane_lib]} {
    error "no lane view at $lane_lib"
  }
  read_liberty $lane_lib
  verdict all liberty 1 "[llength $files] files from $lib_dir, lane view $lane_lib"
}

# databases
set blocks {}
foreach level {lane top} {
  check $level read {
    set path [database $level]
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
      error "$path holds no block"
    }
    dict set blocks $level [[$db getChip] getBlock]
    verdict $level read 1 $path
  }
}

foreach level [dict keys $blocks] {
  set block [dict get $blocks $level]
  set views {}
  set memo {}

  # pins by class, each with the ports that must reach it
  set targets {scan-enable {} clock-gate {} clock-mux {} lane-pins {}}
  set wanted {scan-enable {scan_en} clock-gate {scan_en test_mode} clock-mux {test_mode}}
  check $level classes {
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        dict lappend targets scan-enable [$inst findITerm SE]
      } elseif {[string match */u_scan_mux [$inst getName]]} {
        dict lappend targets scan-enable [$inst findITerm A]
      } elseif {[string match ICG* $master]} {
        dict lappend targets clock-gate [$inst findITerm SE]
      } elseif {$master eq "rxmd_lane"} {
        dict lappend targets lane-pins [$inst findITerm scan_en] [$inst findITerm test_mode]
      }
    }
    set muxes [lmap child [$block getModInsts] {
      if {[string match rxmd_clock_mux* [[$child getMaster] getName]]} {set child} else continue
    }]
    if {[llength $muxes] != [dict get $mux_count $level]} {
      error "found [llength $muxes] rxmd_clock_mux instances, expected [dict get $mux_count $level]"
    }
    set found {}
    foreach mux $muxes {
      set pins [mux_selects $block [$mux getMaster]]
      dict lappend targets clock-mux {*}$pins
      lappend found "[$mux getName] [join [lmap iterm $pins {string cat [[[$iterm getInst] getMaster] getName] / [[$iterm getMTerm] getName]}] {, }]"
    }
    info_line $level mux-selects [join $found "; "]
  }

  dict for {class pins} $targets {
    if {$class eq "lane-pins" && $level eq "lane"} {
      continue
    }
    if {$class eq "clock-gate" && ![llength $pins] && $level eq "top"} {
      info_line $level $class "no clock gates at this level"
      continue
    }
    check $level $class {
      if {![llength $pins]} {
        error "no pins of this class"
      }
      set registered {}
      set unreached {}
      set undriven {}
      set origins {}
      foreach iterm $pins {
        if {[$iterm getNet] eq "NULL"} {
          lappend undriven "[pin_name $iterm] unconnected"
          continue
        }
        set expected [expr {$class eq "lane-pins" ? [[$iterm getMTerm] getName] : [dict get $wanted $class]}]
        set kinds {}
        set hit 0
        foreach key [dict keys [sources [$iterm getNet]]] {
          lassign $key kind name
          if {![dict exists $kinds $kind]} {
            dict set kinds $kind $name
          }
          if {$kind eq "port" && $name in $expected} {
            set hit 1
          }
          if {$kind in {port constant}} {
            dict incr origins $name
          }
        }
        if {[dict exists $kinds storage]} {
          lappend registered "[pin_name $iterm] from [dict get $kinds storage]"
        }
        if {[dict exists $kinds undriven]} {
          lappend undriven "[pin_name $iterm] behind [dict get $kinds undriven]"
        }
        if {!$hit} {
          lappend unreached "[pin_name $iterm] not from [join $expected { or }]"
        }
      }
      set problems [concat $registered $unreached $undriven]
      set summary [join [lmap {origin count} [lsort -stride 2 $origins] {string cat "$count from $origin"}] ", "]
      if {[llength $problems]} {
        set expected [expr {$class eq "lane-pins" ? "their ports" : [join [dict get $wanted $class] " or "]}]
        verdict $level $class 0 "[llength $pins] pins, [llength $registered] behind a flop or latch,\
          [llength $unreached] not from $expected, [llength $undriven] undriven, first [lindex $problems 0]"
      } else {
        verdict $level $class 1 "[llength $pins] pins, none behind a flop or latch, $summary"
      }
    }
  }
}

puts [expr {$failures ? "check-test-controls: $failures failed" : "check-test-controls: all passed"}]
exit [expr {$failures ? 1 : 0}]
