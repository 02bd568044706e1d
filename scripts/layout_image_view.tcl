# The view itself, drawn inside the GUI by layout_image.tcl

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Routing/*" visible [info exists ::env(ROUTING)]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# 0.18 um a pixel, fine enough for the placer's cells to be drawn
set resolution 0.18
save_image -resolution $resolution $::env(PNG)
