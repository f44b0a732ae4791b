gui::fit
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / $::picture_width}]

# routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -resolution $resolution ${::picture_prefix}_route.png

# clock trees over the placed cells, port cells apart
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Instances/Macro" visible true
foreach {group nets cells} $::picture_trees {
  foreach net $nets { gui::highlight_net $net $group }
  foreach cell $cells { gui::highlight_inst $cell $group }
}
foreach cell $::picture_ports { gui::highlight_inst $cell 1 }
save_image -resolution $resolution ${::picture_prefix}_clocks.png
gui::clear_highlights -1

# placement density
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
set grid [format %.1f [expr {max(1.5, [$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / 100)}]]
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement GridX $grid
gui::set_heatmap Placement GridY $grid
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution $resolution ${::picture_prefix}_density.png
