# The view itself, drawn inside the GUI by layout_image.tcl

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# about 900 pixels along the longer side, enough for the cells to be drawn
set box [[ord::get_db_block] getDieArea]
set longer [expr max([$box dx], [$box dy])]
set resolution [expr [ord::dbu_to_microns $longer] / 900.0]
save_image -resolution $resolution $::env(PNG)
