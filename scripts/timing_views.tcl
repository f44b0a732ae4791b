# netlist and estimated parasitics of one placed database, for flat timing before the final stage
# usage: TIMING_ODB=... TIMING_VIEW=out/prefix openroad -exit -no_init -threads 4 scripts/timing_views.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set odb $::env(TIMING_ODB)
set view $::env(TIMING_VIEW)

foreach vt {RVT LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach memory {fakeregfile_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

read_db $odb
source $platform/setRC.tcl

# physical-only masters have no liberty cell and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    if {[sta::find_liberty_cell [$master getName]] eq "NULL" || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $view]
write_verilog -remove_cells $physical $view.v
estimate_parasitics -placement -spef_file $view.spef
puts "views $view.v $view.spef, [llength $physical] physical-only masters left out"
