# one corner a session, because with several corners loaded every view gets the slow clock-to-output
set corner $::env(LANE_CORNER)
set flavour [dict get {slow SS typical TT fast FF} $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {RVT LVT SLVT} {
  foreach lib [glob $library_dir/asap7sc7p5t_*_${vt}_${flavour}_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach macro [glob -nocomplain $library_dir/fakeram*.lib $library_dir/fakeregfile*.lib] {
  read_liberty $macro
}

read_db $::env(LANE_ODB)

# write_timing_model counts the clock port's driver into every arc, so the views are written without drivers
set sdc_copy $::env(LANE_VIEW_DIR)/lane_[file rootname [file tail $::env(LANE_ODB)]].sdc
set sdc_in [open $::env(LANE_SDC)]
set sdc_out [open $sdc_copy w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $sdc_copy

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEW_DIR)/rxmd_lane.lef
}

# Before the lane has its own tree, the model would count the unbuffered clock nets (several ns)
# into every arc. A tree built in this session stands in for it and is not saved.
source $::env(PLATFORM_DIR)/setRC.tcl
if {![regexp {^[4-6]_} [file tail $::env(LANE_ODB)]]} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
}
if {[info exists ::env(LANE_SPEF)] && [file exists $::env(LANE_SPEF)]} {
  read_spef $::env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name rxmd_lane_$corner $::env(LANE_VIEW_DIR)/rxmd_lane_$corner.lib
