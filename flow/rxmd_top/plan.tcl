read_db $::env(TOP_SYNTH_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} {
  format %.3f [expr {$dbu / 1000.0}]
}

proc snap_up {value grid} {
  expr {(($value + $grid - 1) / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {($value / $grid) * $grid}
}

proc area_um2 {master} {
  expr {[$master getWidth] * [$master getHeight] / 1.0e6}
}

set report {}
proc note {args} {
  global report
  lappend report [format "%-22s %s" [lindex $args 0] [join [lrange $args 1 end]]]
}

# grids in nm
# Sites (54) and M5 tracks (48) meet every 432 nm, rows (270) and M4 tracks (48) every 2160 nm.
# Lanes and memories are placed on these so that their pins land on the top's tracks.
set site 54
set row 270
set grid_x 432
set grid_y 2160

# fixed margins in nm
set strip 2160
set lane_gap 4000
set band 12000
set keepout_width 40000
set keepout_height 30000
set halo 2160
# The column is sized from the 1,985 um2 of cells in the column of the routed top of run make-signoff-8
# plus the 132.3 um2 that synthesis adds for the peak registers, the aligner, bridge and store repairs
# against that run's RTL, at 51% and rounded up to the grid, so that the routed column stays below the
# 52% limit. The keep-out sets the floor.
set column_cells [expr {1985.0 + 132.3}]
set target_utilization 0.51
set column_min $keepout_width
set column_max 45000
set hold_buffers_per_pin 5
set hold_fill 0.60

# lane from its view
set lane_master [$db findMaster rxmd_lane]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set lane_pitch [snap_up [expr {$lane_width + $lane_gap}] $grid_x]
note lane "[um $lane_width] x [um $lane_height] um from the lane view"
note "lane pitch" "[um $lane_pitch] um, [um $lane_width] + $lane_gap nm snapped to $grid_x nm, gap [um [expr {$lane_pitch - $lane_width}]] um"

# height: strip, lanes, band
set die_height [snap_up [expr {$strip + $lane_height + $band}] $row]
set lane_y $strip
set band_y [expr {$lane_y + $lane_height}]
note "die height" "[um $die_height] um = [um $strip] strip + [um $lane_height] lane + [um [expr {$die_height - $band_y}]] band, on rows"

# logic area with flops at their scan size
# Synthesis buffers are left out because global placement removes them before it starts. The
# port buffers and the repairs that come later land partly in the strip and the islands.
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_R]
set logic_area 0.0
set scan_area 0.0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match BUF* [$master getName]]} {
    incr buffers
    continue
  }
  set logic_area [expr {$logic_area + [area_um2 $master]}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
    set scan_area [expr {$scan_area + [area_um2 $scan_flop] - [area_um2 $master]}]
  }
}
set planned_area [expr {$logic_area + $scan_area}]
note "logic area" [format "%.1f um2 synthesized without %d buffers + %.1f um2 for %d scan flops = %.1f um2" \
  $logic_area $buffers $scan_area $flops $planned_area]

# memories, each with room beside its pins for hold buffers
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "rxmd_lane"} {
    dict lappend memories [$master getName] [$inst getName]
  }
}
set pin_halo {}
dict for {name instances} $memories {
  set master [$db findMaster $name]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk* [$mterm getName]]} {
      incr inputs
    }
  }
  set room [expr {$inputs * $hold_buffers_per_pin * [area_um2 $hold_buffer] / ([$master getHeight] / 1000.0 * $hold_fill)}]
  set width [expr {max($halo, [snap_up [expr {int(ceil($room * 1000))}] $site])}]
  dict set pin_halo $name $width
  note "$name halo" [format "%s um on the pin side for %d inputs x %d buffers of %.4f um2 at %.0f%%, %s um elsewhere" \
    [um $width] $inputs $hold_buffers_per_pin [area_um2 $hold_buffer] [expr {$hold_fill * 100}] [um $halo]]
}

# memory stack above the keep-out, the coefficient ram lowest and the register files nearest the
# stream pins, each with its hard halo and the soft halo on its pin side
# The halos of neighbouring memories overlap, so the stack's area is taken slab by slab.
set base_y [snap_up [expr {$keepout_height + $halo}] $grid_y]
set stack {}
set y $base_y
foreach name {fakeram_256x64 fakeregfile_128x64} {
  set master [$db findMaster $name]
  foreach inst [lsort [dict get $memories $name]] {
    lappend stack [list $inst $name $y]
    set y [snap_up [expr {$y + [$master getHeight] + $halo}] $grid_y]
  }
}
set stack_top $y
set edges {}
set spans {}
foreach entry $stack {
  lassign $entry inst name y
  set master [$db findMaster $name]
  set y1 [expr {$y - $halo}]
  set y2 [expr {$y + [$master getHeight] + $halo}]
  lappend spans [list $y1 $y2 [expr {$halo + [$master getWidth] + [dict get $pin_halo $name]}]]
  lappend edges $y1 $y2
}
set edges [lsort -integer -unique $edges]
set fixed_area 0.0
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  set width 0
  foreach span $spans {
    lassign $span y1 y2 w
    if {$y1 < $high && $y2 > $low} {
      set width [expr {max($width, $w)}]
    }
  }
  set fixed_area [expr {$fixed_area + double($width) * ($high - $low) / 1.0e6}]
}

# column width for the target utilization
# The rows beside the keep-out are cut over the full column width, so the slivers between it and
# the lanes count as taken. The memory stack and its halos are taken as well.
set free_height [expr {$die_height / 1000.0 - $keepout_height / 1000.0}]
set needed [expr {int(ceil(($column_cells / $target_utilization + $fixed_area) / $free_height * 1000))}]
set column_x [expr {3 * $lane_pitch + $lane_width}]
# The width goes up to the next grid step. At 40.608 um, one step under the 40.723 um needed, the
# slivers beside the keep-out were 0.3 um wide, and the repair at global route stalled in the router's
# incremental congestion search for over an hour (run make-signoff-3); at 41.040 um it routed.
set east_x [snap_up [expr {$column_x + $needed}] $grid_x]
if {$east_x - $column_x < $column_min} {
  set east_x [snap_up [expr {$column_x + $column_min}] $grid_x]
}
set column_width [expr {$east_x - $column_x}]
set die_width [snap_up [expr {$east_x + 3 * $lane_pitch + $lane_width}] $site]
note column [format "%s um wide: (%.1f / %.3f + %.1f memories) / %.2f um above the keep-out = %s um, at least %s, east lanes on the %d nm grid" \
  [um $column_width] $column_cells $target_utilization $fixed_area $free_height [um $needed] [um $column_min] $grid_x]
note utilization [format "%.1f%% planned over the column less memories, halos and the keep-out's full width" \
  [expr {100 * $column_cells / ($column_width / 1000.0 * $free_height - $fixed_area)}]]
note "synthesized area" [format "%.1f um2 of top logic, of which the column holds most" $planned_area]
note "die width" "[um $die_width] um = 2 x (3 x [um $lane_pitch] + [um $lane_width]) + [um $column_width]"
if {$column_width > $column_max} {
  note warning "column width [um $column_width] um is over [um $column_max] um"
}

# lanes, west group then east group
set lanes {}
for {set index 0} {$index < 4} {incr index} {
  lappend lanes [expr {$index * $lane_pitch}]
}
for {set index 0} {$index < 4} {incr index} {
  lappend lanes [expr {$east_x + $index * $lane_pitch}]
}

# keep-out at the foot of the column
set middle [expr {$die_width / 2}]
set keepout [list [expr {$middle - $keepout_width / 2}] 0 [expr {$middle + $keepout_width / 2}] $keepout_height]
note keep-out "[um [lindex $keepout 0]] 0 [um [lindex $keepout 2]] [um $keepout_height]"

# memories with their pins east toward the logic strip
set macros {}
foreach entry $stack {
  lassign $entry inst name y
  lappend macros [list $inst MY [snap_up [expr {$column_x + $halo}] $site] $y east [dict get $pin_halo $name]]
}
if {$stack_top > $band_y} {
  note warning "memory stack reaches [um $stack_top] um, above the band at [um $band_y] um"
}
foreach macro $macros {
  lassign $macro inst orient x y side width
  note [lindex [split $inst /] end] "$orient at [um $x] [um $y], pins $side"
}

# repeater islands in the band, above the gaps between lanes and at the east end for the apb ports
# They are kept narrow so that the placer cannot pull lane-facing registers out of the column.
set island_width 10800
set islands {}
foreach group {{0 1 2 3} {4 5 6 7}} {
  foreach left [lrange $group 0 end-1] {
    set x [expr {[lindex $lanes $left] + $lane_width}]
    lappend islands [list $x [lindex $lanes [expr {$left + 1}]]]
  }
}
lappend islands [list [expr {$die_width - $island_width}] $die_width]
note band "[um $band_y] to [um $die_height] um, islands over the lane gaps and [um $island_width] um at the east end"

# outputs
set plan [dict create \
  die [list $die_width $die_height] strip $strip lane_y $lane_y band_y $band_y \
  lanes $lanes lane_size [list $lane_width $lane_height] column [list $column_x $east_x] \
  keepout $keepout halo $halo macros $macros islands $islands target $target_utilization]
set out [open $::env(TOP_PLAN_DIR)/plan_values.tcl w]
puts $out "set ::top_plan {$plan}"
close $out

set out [open $::env(TOP_PLAN_DIR)/floorplan.mk w]
puts $out "export DIE_AREA = 0 0 [um $die_width] [um $die_height]"
puts $out "export CORE_AREA = 0 0 [um $die_width] [um $die_height]"
close $out

set out [open $::env(TOP_PLAN_DIR)/floorplan.rpt w]
puts $out [join $report \n]
close $out
puts [join $report \n]
