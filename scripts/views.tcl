set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(VIEWS_LEVEL)
set step $::env(VIEWS_STEP)
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
if {$level ni {rxmd_lane rxmd_top}} { error "level $level, expected rxmd_lane or rxmd_top" }
if {$step ni {layout func shift capture ss tt ff}} { error "step $step, expected layout, func, shift, capture, ss, tt or ff" }

# libraries of one corner
# The SDC views and the layout session read SS, and each Liberty view reads its own corner alone,
# because with several corners loaded the fast view gets the slow corner's delays.
set corner [expr {$step in {ss tt ff} ? $step : "ss"}]
set process [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                  OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                  SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}

# the memories have a typical view only, which the SDC derates by 10%
if {$level eq "rxmd_top"} {
  foreach memory {fakeregfile_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
  }
  set lane_lib $::env(VIEWS_DIR)/rxmd_lane/rxmd_lane_$corner.lib
  if {![file readable $lane_lib]} { error "lane view $lane_lib not readable, make views-lane first" }
  read_liberty $lane_lib
}

set odb $results/6_final.odb
if {![file readable $odb]} { error "final database $odb not readable" }
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "$odb holds [$block getName], expected $level" }
puts "views: $level $step from $odb"

# layout views and parasitics
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

  # physical-only masters: taps, end caps, fill and decap, which have no signal pin
  set physical {}
  set used {}
  foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] 1
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[get_lib_cells -quiet */$name] ne ""} continue
      set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        $mterm getName
      }]
      if {[llength $signals]} {
        if {[dict exists $used $name]} { error "$name is placed and has signal pins but no Liberty cell" }
        continue
      }
      lappend physical $name
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_physical.v
  puts "views: left out of $level.v: [lsort [lmap name $physical { if {![dict exists $used $name]} continue; set name }]]"

  # The kit's extraction rules hold one process corner, which serves SS, TT and FF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$level.spef
  if {![file exists $out/$level.spef] || [file size $out/$level.spef] == 0} { error "extraction wrote no SPEF" }
  exit
}

set spef $out/$level.spef
if {![file readable $spef]} { error "$spef not readable, the layout step writes it" }
read_spef $spef

# constraints of one mode as the tool holds them after the tree
set ::clock_tree_built 1
if {$step in {func shift capture}} {
  read_sdc $root/constraints/${level}_$step.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${level}_$step.sdc

  # the port budgets count from these, the chip's side of each interface is balanced to them
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    if {$mean == 0.0} {
      puts "views: $name reaches no register of $level"
    } else {
      puts [format "views: %s mean arrival at its registers %.1f ps (SS)" $name $mean]
    }
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "views: reference register of [string map {, " at "} $key]"
  }
  exit
}

# timing model of one corner
# write_timing_model counts the clock port's driving cell into every arc, so the drivers are taken out.
set sdc_in [open $root/constraints/${level}_func.sdc]
set sdc_copy $out/logs/${level}_func_${corner}_undriven.sdc
set sdc_out [open $sdc_copy w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $sdc_copy

# A load set after the SPEF is timed wrongly until the SPEF is read again. Without this the
# clock-to-output arcs came out up to 46 ps slow.
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
