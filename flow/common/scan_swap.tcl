set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr kept
  }
  if {![regexp {^DFF([HL])QNx[0-9]_ASAP7_75t_([A-Z]+)$} $master -> edge flavor]} {
    continue
  }

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  # SI reads the flop's own QN until the chains are stitched, so no new net is needed
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x1_ASAP7_75t_$flavor] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}

puts "scan swap: $swapped flops now SDFHx1 or SDFLx1, $kept reset synchronizer flops kept"

# Destroying a flop drops its pins from every timing exception and leaves some of them with an empty
# -from or -to, which then covers far more than intended. Clear the constraints and read the stage's SDC again.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
