# The view itself, drawn inside the GUI by layout_image.tcl

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Routing/*" visible [info exists ::env(ROUTING)]
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Fillers and taps cover every row of a final database and hide the wires
if {[info exists ::env(ROUTING)]} {
  gui::set_display_controls "Instances/Physical/*" visible false
}

# 0.18 um a pixel, fine enough for the placer's cells to be drawn
set resolution 0.18
save_image -resolution $resolution $::env(PNG)
