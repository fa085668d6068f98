# Pictures of the routed tile
set build $::env(FLOW_BUILD)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1200.0}]
gui::clear_highlights -1
gui::clear_selections
gui::fit

# Cells and macros
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $resolution $build/reports/final_placement.png

# Signal and clock wires
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $resolution $build/reports/final_routing.png

# Clock nets alone
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
save_image -resolution $resolution $build/reports/final_clock.png
